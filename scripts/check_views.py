"""Reads back the hand-off abstract and the timing views of each mode against the routed netlist, constraints and
pin and scan settings."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

LATENCY_TOLERANCE = 0.001
CORE_CLOCK = "clk"
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, what, problems):
        for problem in problems:
            print(f"views: FAIL {problem}")
        self.failures += len(problems)
        if not problems:
            print(f"views: PASS {what}")


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{what}: {error}")


def bits(name, range_text):
    if not range_text:
        return [name]
    high, low = (int(value) for value in range_text.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# Routed netlist

def netlist_ports(path):
    text = read_text(path, "netlist")
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise Unreadable(f"netlist: no module in {path}")
    ports = {}
    for direction, range_text, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                                   header.group(3), re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), range_text):
                ports[bit] = direction
    if not ports:
        raise Unreadable(f"netlist: module {header.group(1)} declares no ports")
    connected = set()
    for net in re.findall(r"\.\w+\(\s*([^()]*?)\s*\)", header.group(3)):
        connected.add(net.lstrip("\\").strip())
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", header.group(3), re.M):
        connected.update([left.strip(), right.strip()])
    unread = {port for port, direction in ports.items() if direction == "input" and port not in connected}
    return ports, unread


# Constraints and layout settings

def sdc_ports(path):
    text = read_text(path, "constraints")
    clocks = set(re.findall(r"^\s*create_clock\b[^\n]*\[get_ports\s+\{?(\w+)\}?\]", text, re.M))
    constants = {port: value for value, port in
                 re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]", text, re.M)}
    if not clocks:
        raise Unreadable(f"constraints: no clock on a port in {path}")
    return clocks, constants


# Periods that the constraints give as numbers; a period set from a variable is left out.
def sdc_periods(path):
    text = read_text(path, "constraints")
    return {name: float(period) for name, period in
            re.findall(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s", text, re.M)}


def settings(path):
    values = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(.+?)\s*$", read_text(path, "settings"), re.M):
        values[name] = value.strip("{}").split()
    wanted = ["stream_ports", "output_ports", "pin_layer_horizontal", "pin_layer_vertical", "stripe_layer",
              "supply_net", "ground_net", "route_layers", "scan_enable_port", "scan_in_port", "scan_out_port",
              "scan_chain_clocks"]
    missing = [name for name in wanted if name not in values]
    if missing:
        raise Unreadable(f"settings: {path} sets no {' '.join(missing)}")
    span = re.fullmatch(r"Metal(\d+)-Metal(\d+)", values["route_layers"][0])
    if not span:
        raise Unreadable(f"settings: route_layers {values['route_layers'][0]} is not a span of metals")
    values["route_layers"] = [f"Metal{index}" for index in range(int(span.group(1)), int(span.group(2)) + 1)]
    return values


# Abstract

def read_lef(path):
    lines = read_text(path, "lef").splitlines()
    macro = {"size": None, "pins": [], "obstructions": {}}
    pin = None
    layer = None
    section = None
    for line in lines:
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "SIZE" and len(fields) >= 4:
            try:
                macro["size"] = (float(fields[1]), float(fields[3]))
            except ValueError:
                raise Unreadable(f"lef: unparsed line in {path}: {line.strip()}")
        elif fields[0] == "PIN" and len(fields) >= 2:
            pin = {"name": fields[1], "use": None, "shapes": []}
            macro["pins"].append(pin)
            section = "pin"
        elif fields[0] == "USE" and section == "pin":
            pin["use"] = fields[1]
        elif fields[0] == "OBS":
            section = "obs"
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "POLYGON":
            raise Unreadable(f"lef: a POLYGON in {path}, which this check does not read")
        elif fields[0] == "RECT":
            try:
                box = tuple(float(value) for value in fields[-4:])
            except ValueError:
                raise Unreadable(f"lef: unparsed line in {path}: {line.strip()}")
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
        elif fields[0] == "END" and len(fields) >= 2 and section == "pin" and fields[1] == pin["name"]:
            section = None
    if macro["size"] is None:
        raise Unreadable(f"lef: no SIZE in {path}")
    if not macro["pins"]:
        raise Unreadable(f"lef: no PIN in {path}")
    if not macro["obstructions"]:
        raise Unreadable(f"lef: no OBS section in {path}")
    return macro


def covered_area(boxes):
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        height, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                height += upper - bottom
                top = upper
            elif upper > top:
                height += upper - top
                top = upper
        area += height * (right - left)
    return area


def check_lef(report, macro, ports, values):
    width, height = macro["size"]
    signal = [pin for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supply = [pin for pin in macro["pins"] if pin["use"] in ("POWER", "GROUND")]

    counts = {}
    for pin in signal:
        counts[pin["name"]] = counts.get(pin["name"], 0) + 1
    problems = [f"lef: {name} has no pin" for name in sorted(set(ports) - set(counts))]
    problems += [f"lef: {name} has {count} pins" for name, count in sorted(counts.items()) if count > 1]
    problems += [f"lef: pin {name} is no port of the netlist" for name in sorted(set(counts) - set(ports))]
    report.check(f"lef: {len(ports)} signal ports, each with one pin", problems)

    problems = []
    edges = {"north": 0, "south": 0, "west": 0}
    for pin in signal:
        name = pin["name"]
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in values["stream_ports"]):
            edge, layer = "north", values["pin_layer_vertical"][0]
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in values["output_ports"]):
            edge, layer = "south", values["pin_layer_vertical"][0]
        else:
            edge, layer = "west", values["pin_layer_horizontal"][0]
        if not pin["shapes"]:
            problems.append(f"lef: {name} has no shape")
            continue
        for shape_layer, (x0, y0, x1, y1) in pin["shapes"]:
            at_edge = {"north": abs(y1 - height) < 1e-6, "south": abs(y0) < 1e-6, "west": abs(x0) < 1e-6}[edge]
            if shape_layer != layer or not at_edge:
                problems.append(f"lef: {name} on {shape_layer} at ({x0:g} {y0:g} {x1:g} {y1:g}), "
                                f"not on {layer} at the {edge} edge")
        edges[edge] += 1
    report.check("lef: pins on their edges and layers, "
                 + ", ".join(f"{count} {edge}" for edge, count in edges.items()), problems)

    stripe_layer = values["stripe_layer"][0]
    names = {pin["name"] for pin in supply}
    expected = values["supply_net"] + values["ground_net"]
    problems = [f"lef: no supply pin {name}" for name in expected if name not in names]
    for pin in supply:
        if not pin["shapes"]:
            problems.append(f"lef: supply pin {pin['name']} has no shape")
        off = sorted({layer for layer, _ in pin["shapes"] if layer != stripe_layer})
        if off:
            problems.append(f"lef: supply pin {pin['name']} has shapes on {' '.join(off)}")
    report.check(f"lef: supply pins {' '.join(sorted(names))} on {stripe_layer}", problems)

    problems = []
    shapes = 0
    for pin in supply:
        covered = 0
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            shapes += 1
            if any(min(x1, ox1) > max(x0, ox0) and min(y1, oy1) > max(y0, oy0)
                   for ox0, oy0, ox1, oy1 in macro["obstructions"].get(layer, [])):
                covered += 1
        if covered:
            problems.append(f"lef: supply pin {pin['name']} has {covered} of {len(pin['shapes'])} shapes "
                            f"under an obstruction")
    report.check(f"lef: no obstruction overlaps the {shapes} shapes of the supply pins", problems)

    problems = []
    for layer in values["route_layers"]:
        boxes = [(max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
                 for x0, y0, x1, y1 in macro["obstructions"].get(layer, [])]
        share = covered_area([box for box in boxes if box[0] < box[2] and box[1] < box[3]]) / (width * height)
        if share < 1 - 1e-9:
            problems.append(f"lef: obstructions cover {100 * share:.2f}% of the block on {layer}")
    report.check(f"lef: obstructions cover the whole block ({width:g} x {height:g} um) on "
                 f"{values['route_layers'][0]} to {values['route_layers'][-1]}", problems)


# Timing views

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path, what):
    root = Group("file", [])
    stack = [root]
    statement = []
    for match in TOKEN.finditer(read_text(path, what)):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        if token == "{":
            if "(" not in statement or ")" not in statement:
                raise Unreadable(f"{what}: group without a name at offset {match.start()} of {path}")
            args = [word.strip('"') for word in statement[statement.index("(") + 1:statement.index(")")] if word != ","]
            group = Group(statement[0], args)
            stack[-1].children.append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            if len(stack) == 1:
                raise Unreadable(f"{what}: unbalanced braces in {path}")
            stack.pop()
            statement = []
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1].attributes[statement[0]] = " ".join(statement[2:]).strip('"')
            elif len(statement) >= 3 and statement[1] == "(":
                stack[-1].complex[statement[0]] = [word.strip('"') for word in statement[2:-1] if word != ","]
            statement = []
        else:
            statement.append(token)
    if len(stack) != 1:
        raise Unreadable(f"{what}: unbalanced braces in {path}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{what}: {len(libraries)} library groups in {path}")
    cells = libraries[0].find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{what}: {len(cells)} cells in {path}")
    return libraries[0], cells[0]


def liberty_pins(cell):
    pins = {}
    for group in cell.children:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return pins


def first_value(library, table, what):
    template = {group.args[0]: group for group in library.find("lu_table_template")}.get(table.args[0])
    index = table.complex.get("index_1") or (template.complex.get("index_1") if template else None)
    values = table.complex.get("values")
    if not index or not values:
        raise Unreadable(f"{what}: a clock tree table without index or values")
    try:
        start, value = float(index[0].split(",")[0]), float(values[0].split(",")[0])
    except ValueError:
        raise Unreadable(f"{what}: a clock tree table with unparsed numbers")
    if start != 0.0:
        raise Unreadable(f"{what}: a clock tree table starts at a slew of {start:g}, not 0")
    return value


def read_clocks(path, what):
    figures = {}
    for number, line in enumerate(read_text(path, what).splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            raise Unreadable(f"{what}: unparsed line {number} of {path}: {line}")
        try:
            figures[(fields[0], fields[1])] = float(fields[2])
        except ValueError:
            raise Unreadable(f"{what}: unparsed line {number} of {path}: {line}")
    return figures


def check_liberty(report, corner, library, cell, figures, ports, unread, clocks, constants, values):
    pins = liberty_pins(cell)
    arcs = [(name, arc) for name, pin in pins.items() for arc in pin.find("timing")]
    related = {arc.attributes["related_pin"] for _, arc in arcs if "related_pin" in arc.attributes}
    timed = {port for port in ports if port not in unread and port not in constants}
    problems = [f"{corner}: an arc is related to {name}, which has no pin" for name in sorted(related - set(pins))]
    # Clock tree paths are the only arcs without a related pin.
    problems += [f"{corner}: an arc of {name} has no related pin" for name, arc in arcs
                 if "related_pin" not in arc.attributes
                 and not arc.attributes.get("timing_type", "").endswith("clock_tree_path")]
    for name in sorted(timed - clocks):
        if name not in pins:
            problems.append(f"{corner}: {name} has no pin")
        elif not pins[name].find("timing") and name not in related:
            problems.append(f"{corner}: {name} has no arc")
    report.check(f"{corner}: {len(timed - clocks)} timed ports with arcs, {len(unread)} unread inputs and "
                 f"{len(constants)} constant ports left out", problems)
    check_scan(report, corner, pins, ports, values)

    for clock in sorted(clocks):
        pin = pins.get(clock)
        if pin is None:
            report.check(f"{corner}: clock pin {clock}", [f"{corner}: clock {clock} has no pin"])
            continue
        problems = [] if pin.attributes.get("clock") == "true" else [f"{corner}: {clock} is no clock pin"]
        paths = {arc.attributes.get("timing_type"): arc for arc in pin.find("timing")}
        view = {}
        for kind, side in (("min_clock_tree_path", "earliest"), ("max_clock_tree_path", "latest")):
            if kind not in paths:
                problems.append(f"{corner}: clock {clock} has no {kind}")
                continue
            for edge in ("rise", "fall"):
                tables = paths[kind].find(f"cell_{edge}")
                if len(tables) != 1:
                    raise Unreadable(f"{corner}: {kind} of {clock} has {len(tables)} cell_{edge} tables")
                view[f"{side}_{edge}"] = first_value(library, tables[0], corner)
        for key in ["mean"] + list(view):
            if (clock, key) not in figures:
                raise Unreadable(f"{corner}: no {key} figure for {clock}")
        for key, value in view.items():
            measured = figures[(clock, key)]
            if abs(value - measured) > LATENCY_TOLERANCE:
                problems.append(f"{corner}: {clock} {key.replace('_', ' ')} arrival {value:.4f} ns in the view, "
                                f"{measured:.4f} ns on the routed database")
        mean = figures[(clock, "mean")]
        earliest, latest = view.get("earliest_rise", float("nan")), view.get("latest_rise", float("nan"))
        if not earliest <= mean <= latest:
            problems.append(f"{corner}: {clock} mean arrival {mean:.4f} ns outside the view's {earliest:.4f} to "
                            f"{latest:.4f} ns")
        report.check(f"{corner}: clock pin {clock}, earliest and latest arrival {earliest:.4f} and "
                     f"{latest:.4f} ns as on the routed database, mean arrival {mean:.4f} ns between them", problems)


# Each chain's ports are timed on the chain's clock: the input with setup and hold, the output from the clock edge.
def check_scan(report, corner, pins, ports, values):
    chain_clocks = values["scan_chain_clocks"]
    names = {}
    for chain, clock in enumerate(chain_clocks):
        names[f"{values['scan_in_port'][0]}[{chain}]"] = (clock, {"setup_rising", "hold_rising"})
        names[f"{values['scan_out_port'][0]}[{chain}]"] = (clock, {"rising_edge"})
    prefixes = (values["scan_in_port"][0] + "[", values["scan_out_port"][0] + "[")
    problems = [f"{corner}: {name} is on no chain" for name in sorted(ports)
                if name.startswith(prefixes) and name not in names]
    for name, (clock, kinds) in names.items():
        if name not in ports:
            problems.append(f"{corner}: chain port {name} is no port of the netlist")
            continue
        arcs = pins[name].find("timing") if name in pins else []
        found = {arc.attributes.get("timing_type") for arc in arcs if arc.attributes.get("related_pin") == clock}
        others = sorted({arc.attributes.get("related_pin", "none") for arc in arcs} - {clock})
        for kind in sorted(kinds - found):
            what = "clock-to-output" if kind == "rising_edge" else kind.replace("_rising", "")
            problems.append(f"{corner}: {name} has no {what} arc from {clock}")
        if others:
            problems.append(f"{corner}: {name} has arcs from {' '.join(others)}, not only from {clock}")
    counts = {clock: chain_clocks.count(clock) for clock in dict.fromkeys(chain_clocks)}
    report.check(f"{corner}: scan ports of {len(chain_clocks)} chains on their clocks ("
                 + ", ".join(f"{count} on {clock}" for clock, count in counts.items()) + ")", problems)


# Each view is timed at the periods of its own mode's constraints, where they give them as numbers, and the speed
# grade's core clock is not the 140 MHz product's.
def check_periods(report, modes, periods, figures):
    problems = []
    found = {}
    for mode, (_, libraries, _) in modes.items():
        for corner in libraries:
            tag = corner if mode == "func" else f"{mode} {corner}"
            view = {clock: value for (clock, key), value in figures[tag].items() if key == "period"}
            if not view:
                raise Unreadable(f"{tag}: no period figures")
            for clock, value in sorted(view.items()):
                found.setdefault(mode, {}).setdefault(clock, set()).add(round(value, 4))
                if clock in periods[mode] and abs(value - periods[mode][clock]) > 1e-4:
                    problems.append(f"{tag}: {clock} period {value:g} ns in the view's session, "
                                    f"{periods[mode][clock]:g} ns in the {mode} constraints")
    for mode, clocks in found.items():
        for clock, values in sorted(clocks.items()):
            if len(values) > 1:
                problems.append(f"{mode}: views timed at {clock} periods of "
                                f"{' and '.join(f'{value:g}' for value in sorted(values))} ns")
    if "g160" in found and found["g160"].get(CORE_CLOCK) == found["func"].get(CORE_CLOCK):
        problems.append(f"g160: views timed at {CORE_CLOCK} "
                        f"{' and '.join(f'{value:g}' for value in sorted(found['g160'].get(CORE_CLOCK, [])))} ns, "
                        f"as the 140 MHz functional views")
    summary = ", ".join(f"{mode} " + " ".join(f"{clock} {'/'.join(f'{value:g}' for value in sorted(values))}"
                                              for clock, values in sorted(clocks.items())) + " ns"
                        for mode, clocks in found.items())
    report.check(f"periods: {summary}", problems)


# The ports that functional mode holds at 0 enable scan and test, and shift mode holds each of them at 1. The speed
# grade's functional mode holds them as the 140 MHz product's does.
def check_test_controls(report, func_constants, shift_constants, values, cells, grade_constants=None):
    controls = sorted(func_constants)
    enable = values["scan_enable_port"][0]
    problems = [] if enable in controls else [f"shift: functional mode does not hold {enable}"]
    problems += [f"shift: functional mode holds {port} at {value}, not 0"
                 for port, value in sorted(func_constants.items()) if value != "0"]
    for port in controls:
        if port not in shift_constants:
            problems.append(f"shift: the shift constraints do not hold {port} at 1")
        elif shift_constants[port] != "1":
            problems.append(f"shift: the shift constraints hold {port} at {shift_constants[port]}, not 1")
    problems += [f"shift: the shift constraints also hold {port}, which functional mode leaves free"
                 for port in sorted(set(shift_constants) - set(func_constants))]
    if grade_constants is not None and grade_constants != func_constants:
        problems.append(f"g160: the speed grade's constraints hold {sorted(grade_constants.items())}, "
                        f"not {sorted(func_constants.items())} as the 140 MHz functional mode")
    for tag, cell in cells.items():
        pins = liberty_pins(cell)
        problems += [f"{tag}: {port} has no pin" for port in controls if port not in pins]
    functional = "the functional modes of both products" if grade_constants is not None else "functional mode"
    report.check(f"shift: {' and '.join(controls)} held at 1 in shift and at 0 in {functional}, each a pin of "
                 f"all {len(cells)} views", problems)


def pairs(entries, option):
    result = {}
    for entry in entries:
        corner, separator, path = entry.partition("=")
        if not separator:
            sys.exit(f"check_views: {option} {entry} is not CORNER=PATH")
        result[corner] = path
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=PATH of a functional view")
    parser.add_argument("--clocks", action="append", default=[], help="CORNER=PATH of the clock figures")
    parser.add_argument("--shift-liberty", action="append", default=[], help="CORNER=PATH of a shift view")
    parser.add_argument("--shift-clocks", action="append", default=[], help="CORNER=PATH of the clock figures")
    parser.add_argument("--g160-sdc", help="the speed grade's functional constraints as handed off")
    parser.add_argument("--g160-liberty", action="append", default=[], help="CORNER=PATH of a speed grade view")
    parser.add_argument("--g160-clocks", action="append", default=[], help="CORNER=PATH of the clock figures")
    arguments = parser.parse_args()
    modes = {"func": (arguments.sdc, pairs(arguments.liberty, "--liberty"), pairs(arguments.clocks, "--clocks")),
             "shift": (arguments.shift_sdc, pairs(arguments.shift_liberty, "--shift-liberty"),
                       pairs(arguments.shift_clocks, "--shift-clocks"))}
    if arguments.g160_sdc or arguments.g160_liberty or arguments.g160_clocks:
        if not arguments.g160_sdc:
            sys.exit("check_views: speed grade views named without --g160-sdc")
        modes["g160"] = (arguments.g160_sdc, pairs(arguments.g160_liberty, "--g160-liberty"),
                         pairs(arguments.g160_clocks, "--g160-clocks"))
    report = Report()
    try:
        for mode, (_, libraries, figures) in modes.items():
            if not libraries:
                raise Unreadable(f"no Liberty view of {mode} mode named")
            if set(libraries) != set(figures):
                raise Unreadable(f"{mode} mode: Liberty views of {sorted(libraries)} but clock figures of "
                                 f"{sorted(figures)}")
        ports, unread = netlist_ports(arguments.netlist)
        values = settings(arguments.settings)
        check_lef(report, read_lef(arguments.lef), ports, values)
        cells = {}
        constants = {}
        periods = {}
        clock_figures = {}
        for mode, (sdc, libraries, figures) in modes.items():
            clocks, constants[mode] = sdc_ports(sdc)
            periods[mode] = sdc_periods(sdc)
            for corner, path in libraries.items():
                tag = corner if mode == "func" else f"{mode} {corner}"
                library, cells[tag] = read_liberty(path, tag)
                clock_figures[tag] = read_clocks(figures[corner], tag)
                check_liberty(report, tag, library, cells[tag], clock_figures[tag], ports, unread,
                              clocks, set(constants[mode]), values)
        check_periods(report, modes, periods, clock_figures)
        check_test_controls(report, constants["func"], constants["shift"], values, cells, constants.get("g160"))
    except Unreadable as error:
        print(f"views: FAIL cannot read {error}")
        report.failures += 1
    if report.failures:
        print(f"views: FAIL, {report.failures} problem{'s' if report.failures > 1 else ''}")
        sys.exit(1)
    print("views: PASS")


if __name__ == "__main__":
    main()
