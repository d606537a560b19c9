"""Counts the cells of a hierarchical gate netlist by unit: total, flip-flops, buffers, ties and macros."""

import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\($")
KINDS = {
    "flops": re.compile(r"^sg13g2_s?df"),
    "buffers": re.compile(r"^sg13g2_buf_"),
    "ties": re.compile(r"^sg13g2_tie(hi|lo)$"),
    "macros": re.compile(r"^RM_IHPSG13_"),
}


def read_modules(path):
    modules = {}
    body = None
    with open(path) as netlist:
        for line in netlist:
            header = re.match(r"^\s*module\s+(\\?\S+?)\s*\(", line)
            if header:
                body = modules.setdefault(header.group(1), [])
                continue
            if line.strip().startswith("endmodule"):
                body = None
                continue
            found = INSTANCE.match(line)
            if body is not None and found and found.group(1) not in KEYWORDS:
                body.append((found.group(2).lstrip("\\"), found.group(1)))
    return modules


def unit_name(module):
    return module.split("$")[0].lstrip("\\")


def count(modules, module, cache):
    if module in cache:
        return cache[module]
    totals = Counter()
    for _, master in modules.get(module, []):
        if master in modules:
            totals += count(modules, master, cache)
        else:
            totals["cells"] += 1
            for kind, pattern in KINDS.items():
                if pattern.match(master):
                    totals[kind] += 1
    cache[module] = totals
    return totals


def own(modules, module):
    return count({module: [(n, m) for n, m in modules[module] if m not in modules]}, module, {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"{args.netlist}: no module {args.top}")
    cache = {}

    columns = ["cells", "flops", "buffers", "ties", "macros"]
    rows = [("instance", "unit", *columns)]

    def walk(module, path, depth):
        for name, master in modules[module]:
            if master not in modules:
                continue
            totals = count(modules, master, cache)
            rows.append(("  " * depth + path + name, unit_name(master), *(str(totals[c]) for c in columns)))
            walk(master, "", depth + 1)
        return

    walk(args.top, "", 0)
    glue = own(modules, args.top)
    rows.append((f"{args.top} glue", args.top, *(str(glue[c]) for c in columns)))
    total = count(modules, args.top, cache)
    rows.append(("total", "", *(str(total[c]) for c in columns)))
    logic = total["cells"] - total["buffers"] - total["ties"]
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(widths[i]) if i < 2 else cell.rjust(widths[i]) for i, cell in enumerate(row)))
    print(f"\nlogic cells (buffers and ties aside): {logic}")

    by_unit = Counter()
    instances = Counter()

    def tally(module):
        for _, master in modules[module]:
            if master in modules:
                by_unit[unit_name(master)] += own(modules, master)["cells"]
                instances[unit_name(master)] += 1
                tally(master)

    tally(args.top)
    print("\nunit                  instances  cells (own, all instances)")
    for unit, cells in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{unit:<22}{instances[unit]:>9}  {cells:>6}")


if __name__ == "__main__":
    main()
