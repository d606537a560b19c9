#!/usr/bin/env python3
# Derives the updated kit of the foundry revision from the installed one, under build/kit_eco/
import itertools
import os
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CAPACITANCE_SCALE = 1.12
# Sign-off reads the installed extraction rules as nominal and times the slow and fast corners at 1.12 and 0.88 times
# their capacitance, but takes a project's own rules as given. The derived rules are written for each RC corner, so
# that the kit update lands on top of that spread.
RC_CORNERS = {"max": 1.12, "nom": 1.0, "min": 0.88}
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def fail(message):
    sys.exit(f"derive_kit: {message}")


# Liberty groups

class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.children = []


def parse_liberty(text):
    root = Group("file", [], 0)
    stack = [root]
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        if token == "{":
            if "(" not in statement:
                fail(f"group without a name at offset {match.start()}")
            opened = statement.index("(")
            args = [word.strip('"') for word in statement[opened + 1:-1] if word != ","]
            group = Group(statement[0], args, statement_start)
            stack[-1].children.append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            group = stack.pop()
            group.end = match.end()
            statement = []
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1].attributes[statement[0]] = " ".join(statement[2:]).strip('"')
            statement = []
        else:
            if not statement:
                statement_start = match.start()
            statement.append(token)
    if len(stack) != 1 or statement:
        fail("unbalanced Liberty file")
    return root


# Boolean functions of Liberty pins

def function_table(expression, inputs):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary(values):
        token = take()
        if token == "!":
            return not primary(values)
        if token == "(":
            value = disjunction(values)
            if take() != ")":
                fail(f"unbalanced function {expression}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise KeyError(token)
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive(values):
        value = primary(values)
        while peek() == "^":
            take()
            value = value != primary(values)
        return value

    def conjunction(values):
        value = exclusive(values)
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = exclusive(values) and value
        return value

    def disjunction(values):
        value = conjunction(values)
        while peek() in ("+", "|"):
            take()
            value = conjunction(values) or value
        return value

    table = []
    for bits in itertools.product([False, True], repeat=len(inputs)):
        position = 0
        table.append(disjunction(dict(zip(inputs, bits))))
        if position != len(tokens):
            fail(f"unparsed function {expression}")
    return table


def negative_inputs(table, count):
    negative = 0
    for index in range(count):
        stride = 1 << (count - 1 - index)
        pairs = [(table[row], table[row | stride]) for row in range(len(table)) if not row & stride]
        if all(low >= high for low, high in pairs) and any(low > high for low, high in pairs):
            negative += 1
    return negative


def is_mux4(table):
    for selects in itertools.permutations(range(6), 2):
        data = [index for index in range(6) if index not in selects]
        chosen = set()
        for select_bits in itertools.product([False, True], repeat=2):
            rows = [row for row in range(64)
                    if all(bool(row >> (5 - s) & 1) == b for s, b in zip(selects, select_bits))]
            match = None
            for index in data:
                for inverted in (False, True):
                    if all(table[row] == (bool(row >> (5 - index) & 1) != inverted) for row in rows):
                        match = index
            if match is None or match in chosen:
                break
            chosen.add(match)
        else:
            return True
    return False


def banned_reason(cell):
    pins = [child for child in cell.children if child.kind == "pin"]
    if any("three_state" in pin.attributes for pin in pins):
        return "tristate output"
    inputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "input"]
    for pin in pins:
        expression = pin.attributes.get("function")
        if pin.attributes.get("direction") != "output" or expression is None:
            continue
        used = [name for name in inputs if re.search(rf"(?<![\w\[]){re.escape(name)}(?![\w\]])", expression)]
        try:
            table = function_table(expression, used)
        except KeyError:
            continue
        if len(used) == 4 and negative_inputs(table, 4) >= 3:
            if table.count(False) == 1:
                return "four-input NAND"
            if table.count(True) == 1:
                return "four-input NOR"
        if len(used) == 6 and is_mux4(table):
            return "four-input multiplexer"
    return None


def without_cells(text, cells):
    for cell in sorted(cells, key=lambda c: -c.start):
        line_start = text.rfind("\n", 0, cell.start) + 1
        line_end = text.find("\n", cell.end)
        text = text[:line_start] + text[line_end + 1:]
    return text


def library_cells(text):
    libraries = [group for group in parse_liberty(text).children if group.kind == "library"]
    return sum(1 for group in libraries[0].children if group.kind == "cell") if len(libraries) == 1 else -1


# Kit files

def read_dont_use(config):
    text = config.read_text().replace("\\\n", " ")
    names = []
    for match in re.finditer(r"^\s*export\s+DONT_USE_CELLS\s*\+?\??=(.*)$", text, re.M):
        names += match.group(1).split()
    if not names:
        fail(f"no DONT_USE_CELLS in {config}")
    return names


def scale_setrc(source, target):
    lines = []
    changes = []
    pattern = re.compile(r"^(set_layer_rc -layer (\S+)|set_wire_rc (-\w+))(.* -capacitance )(\S+)(.*)$")
    for line in source.read_text().splitlines():
        match = pattern.match(line)
        if match and (match.group(2) in SCALED_LAYERS or match.group(3)):
            before = float(match.group(5))
            after = before * CAPACITANCE_SCALE
            line = f"{match.group(1)}{match.group(4)}{after:.5E}{match.group(6)}"
            changes.append((match.group(2) or f"wire {match.group(3)}", before, after))
        lines.append(line)
    found = {layer for layer, _, _ in changes}
    if not set(SCALED_LAYERS) <= found:
        fail(f"{source} misses capacitance for {sorted(set(SCALED_LAYERS) - found)}")
    header = f"# Derived from {source} with wire capacitance x{CAPACITANCE_SCALE} on Metal1 to Metal5"
    target.write_text("\n".join([header] + lines) + "\n")
    return changes


def scale_rcx(source, target, corner_scale):
    layer_numbers = {layer.removeprefix("Metal") for layer in SCALED_LAYERS}
    section = None
    in_table = False
    counts = {}
    lines = []
    for line in source.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["Metal"] and len(fields) >= 3:
            section = (fields[1], fields[2])
        elif fields[:2] == ["DIST", "count"]:
            in_table = True
        elif fields == ["END", "DIST"]:
            in_table = False
        elif in_table:
            if len(fields) != 4 or section is None:
                fail(f"unexpected line in {source}: {line}")
            if section[1] != "RESOVER":
                scale = corner_scale * (CAPACITANCE_SCALE if section[0] in layer_numbers else 1.0)
                distance, coupling, fringe, resistance = fields
                fields = [distance, f"{float(coupling) * scale:g}", f"{float(fringe) * scale:g}", resistance]
                line = " ".join(fields)
                if section[0] in layer_numbers:
                    key = f"Metal{section[0]}"
                    counts[key] = counts.get(key, 0) + 1
        lines.append(line)
    if sorted(counts) != SCALED_LAYERS:
        fail(f"{source} has no capacitance tables for {sorted(set(SCALED_LAYERS) - set(counts))}")
    target.write_text("\n".join(lines) + "\n")
    return counts


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", ""))
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent / "build" / "kit_eco"
    platform_dir = flow_home / "platforms/ihp-sg13g2"
    library_dir = platform_dir / "lib"
    for path in [library_dir, platform_dir / "setRC.tcl", platform_dir / "rcx_patterns.rules", platform_dir / "config.mk"]:
        if not path.exists():
            fail(f"missing {path} (FLOW_HOME must be set)")
    output.mkdir(parents=True, exist_ok=True)
    manifest = [f"Kit update derived from {library_dir} and {platform_dir}", ""]

    # liberty without banned cells
    banned_by_corner = {}
    for corner in CORNERS:
        source = library_dir / f"sg13g2_stdcell_{corner}.lib"
        text = source.read_text()
        root = parse_liberty(text)
        libraries = [group for group in root.children if group.kind == "library"]
        if len(libraries) != 1:
            fail(f"{source} holds {len(libraries)} library groups")
        cells = [group for group in libraries[0].children if group.kind == "cell"]
        banned = {cell.args[0]: banned_reason(cell) for cell in cells}
        banned = {name: reason for name, reason in banned.items() if reason}
        kept = without_cells(text, [cell for cell in cells if cell.args[0] in banned])
        if library_cells(kept) != len(cells) - len(banned):
            fail(f"{len(cells) - len(banned)} cells expected in the derived library for {corner}")
        (output / source.name).write_text(kept)
        banned_by_corner[corner] = banned
        manifest.append(f"liberty {source.name}: {len(cells)} cells, {len(banned)} removed, {len(cells) - len(banned)} kept")

        # The banned cells alone, under a library name of their own, for reading the frozen netlist
        removed = without_cells(text, [cell for cell in cells if cell.args[0] not in banned])
        removed = re.sub(r"^(\s*library\s*\(\s*)\"?[^\s\")]+\"?", rf"\g<1>sg13g2_stdcell_banned_{corner}", removed,
                         count=1, flags=re.M)
        if library_cells(removed) != len(banned):
            fail(f"{len(banned)} cells expected in the library of banned cells for {corner}")
        (output / f"sg13g2_stdcell_banned_{corner}.lib").write_text(removed)
        manifest.append(f"liberty sg13g2_stdcell_banned_{corner}.lib: the {len(banned)} removed cells, "
                        "for the frozen netlist")
    banned = banned_by_corner[CORNERS[0]]
    if any(set(other) != set(banned) for other in banned_by_corner.values()):
        fail(f"corners disagree on the banned cells: {banned_by_corner}")
    if not banned:
        fail("no banned cell found in the Liberty files")
    (output / "banned_cells.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))
    manifest += ["", "banned cells:"] + [f"  {name:20} {reason}" for name, reason in sorted(banned.items())]

    # do-not-use list
    platform_dont_use = read_dont_use(platform_dir / "config.mk")
    dont_use = list(dict.fromkeys(platform_dont_use + sorted(banned)))
    (output / "dont_use.txt").write_text("".join(f"{name}\n" for name in dont_use))
    manifest += ["", f"dont_use.txt: {len(platform_dont_use)} of the platform and {len(banned)} banned, {len(dont_use)} in all"]

    # RC estimates
    changes = scale_setrc(platform_dir / "setRC.tcl", output / "setRC.tcl")
    manifest += ["", "setRC.tcl capacitance (pF/um), before and after:"]
    manifest += [f"  {layer:12} {before:.5E} {after:.5E}" for layer, before, after in changes]

    # extraction rules
    manifest.append("")
    for corner, corner_scale in RC_CORNERS.items():
        name = "rcx_patterns.rules" if corner == "nom" else f"rcx_patterns_{corner}.rules"
        counts = scale_rcx(platform_dir / "rcx_patterns.rules", output / name, corner_scale)
        manifest.append(f"{name}: coupling and fringe x{CAPACITANCE_SCALE * corner_scale:.4f} on Metal1 to Metal5 and "
                        f"x{corner_scale:.2f} on the other layers, in the OVER, UNDER, DIAGUNDER and OVERUNDER tables, "
                        f"with RESOVER and resistance unchanged")
    manifest += [f"  {layer:12} {count} table rows scaled" for layer, count in counts.items()]

    (output / "manifest.txt").write_text("\n".join(manifest) + "\n")
    print("\n".join(manifest))


if __name__ == "__main__":
    main()
