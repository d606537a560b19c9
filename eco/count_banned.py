#!/usr/bin/env python3
# Counts instances of the kit update's banned cells in a DEF or a Verilog netlist
import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def def_instances(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("count_banned: no COMPONENTS section")
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        sys.exit(f"count_banned: COMPONENTS declares {section.group(1)} and holds {len(entries)}")
    return entries


def clock_instances(text):
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.S | re.M)
    names = set()
    for entry in re.findall(r"^\s*-\s(.*?);\s*$", section.group(1) if section else "", re.S | re.M):
        if re.search(r"\+\s*USE\s+CLOCK\b", entry):
            names.update(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry.split("+")[0]))
    return names


def verilog_instances(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        sys.exit(f"count_banned: expected one flat module, found {len(modules)}")
    body = text[text.index("module"):]
    body = re.sub(r"^\s*(input|output|inout|wire|reg|assign|supply0|supply1)\b.*?;", "", body, flags=re.S | re.M)
    entries = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
    return [(name, master) for master, name in entries if master != "module"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", default=Path(__file__).resolve().parent.parent / "build/kit_eco/banned_cells.txt")
    parser.add_argument("design", help="DEF or Verilog netlist")
    args = parser.parse_args()
    banned = set(Path(args.banned).read_text().split())
    if not banned:
        sys.exit(f"count_banned: {args.banned} lists no cell")
    text = Path(args.design).read_text()
    instances = def_instances(text) if "COMPONENTS" in text else verilog_instances(text)
    if not instances:
        sys.exit(f"count_banned: no instance read from {args.design}")
    found = Counter(master for _, master in instances if master in banned)
    print(f"{args.design}: {len(instances)} instances, {sum(found.values())} banned")
    if "COMPONENTS" in text:
        clocked = clock_instances(text)
        on_clocks = [name for name, master in instances if master in banned and name in clocked]
        print(f"  on clock nets: {len(on_clocks)} {' '.join(on_clocks[:20])}")
    for master, count in sorted(found.items()):
        print(f"  {master:20} {count}")
    for name, master in [entry for entry in instances if entry[1] in banned][:20]:
        print(f"  banned: {name} ({master})")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
