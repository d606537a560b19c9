#!/usr/bin/env python3
# Holds the spare cells of later layouts to the placed one: each spare and tie cell present, fixed, with the same
# master, location, orientation and pin connections, and each spare diode with its pin open. Lists the placed spares
# of each region by master.
import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$", re.S | re.M)
STATUS = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
NET = re.compile(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        sys.exit(f"spares: {path} has no {name} section")
    return match.group(1)


def spares(path, prefix):
    """Spare and tie cells of a DEF as name -> (master, status, x, y, orient, {pin: net})"""
    text = Path(path).read_text()
    cells = {}
    for name, master, rest in ENTRY.findall(section(text, "COMPONENTS", path)):
        if not name.startswith(prefix):
            continue
        status = STATUS.search(rest)
        if not status:
            sys.exit(f"spares: {path}: {name} has no placement that could be read")
        kind, x, y, orient = status.groups()
        cells[name] = (master, kind, x, y, orient, {})
    foreign = []
    for net, pins in NET.findall(section(text, "NETS", path)):
        pairs = PIN.findall(pins)
        if not any(inst.startswith(prefix) for inst, _ in pairs):
            continue
        for inst, pin in pairs:
            if inst in cells:
                cells[inst][5][pin] = net
            else:
                foreign.append(f"{net} reaches {inst} {pin}")
    return cells, foreign


def tied_diodes(cells, diodes):
    return [f"{name} {' '.join(f'{pin}={net}' for pin, net in sorted(cell[5].items()))}"
            for name, cell in sorted(cells.items()) if cell[0] in diodes and cell[5]]


def by_region(placed, prefix):
    """Spares of each region by master, ties aside, with the region's common and status clusters, or a bad name"""
    name = re.compile(rf"^{re.escape(prefix)}([a-z0-9]+)_([cs])(\d+)_")
    regions = {}
    for cell, (master, *_) in placed.items():
        match = name.match(cell)
        if not match:
            return None, cell
        region, kind, index = match.groups()
        entry = regions.setdefault(region, {"c": set(), "s": set(), "masters": {}})
        entry[kind].add(index)
        if master != "sg13g2_tielo":
            entry["masters"][master] = entry["masters"].get(master, 0) + 1
    return regions, None


def compare(placed, path, prefix, diodes):
    cells, foreign = spares(path, prefix)
    faults = [f"foreign pin: {item}" for item in foreign]
    faults += [f"diode not open: {item}" for item in tied_diodes(cells, diodes)]
    for name, (master, kind, x, y, orient, pins) in sorted(placed.items()):
        if name not in cells:
            faults.append(f"missing: {name} ({master})")
            continue
        other_master, other_kind, other_x, other_y, other_orient, other_pins = cells[name]
        if other_master != master:
            faults.append(f"resized: {name} {master} -> {other_master}")
        if (other_x, other_y, other_orient) != (x, y, orient):
            faults.append(f"moved: {name} ({x} {y}) {orient} -> ({other_x} {other_y}) {other_orient}")
        if other_kind != "FIXED":
            faults.append(f"not fixed: {name} {other_kind}")
        if other_pins != pins:
            changed = sorted(set(pins.items()) ^ set(other_pins.items()))
            faults.append(f"rewired: {name} {' '.join(f'{pin}={net}' for pin, net in changed[:6])}")
    for name in sorted(set(cells) - set(placed)):
        faults.append(f"added: {name} ({cells[name][0]})")
    missing = sum(fault.startswith("missing:") for fault in faults)
    print(f"spares: {path}: {len(cells)} of {len(placed)} placed cells, {missing} missing, {len(faults)} faults")
    for fault in faults[:20]:
        print(f"  {fault}")
    return not faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="DEF after legal placement, which fixes the spares")
    parser.add_argument("layouts", nargs="+", help="DEFs of later layouts")
    parser.add_argument("--prefix", default="spare_", help="name prefix of spare and tie cells")
    parser.add_argument("--diode", action="append", default=[], help="master of a spare diode, whose pin stays open")
    args = parser.parse_args()
    diodes = set(args.diode or ["sg13g2_antennanp"])
    placed, foreign = spares(args.placed, args.prefix)
    if not placed:
        sys.exit(f"spares: FAIL {args.placed} holds no cell named {args.prefix}*")
    if foreign:
        sys.exit(f"spares: FAIL {args.placed}: {foreign[0]}, off the spares' own tie nets")
    tied = tied_diodes(placed, diodes)
    if tied:
        sys.exit(f"spares: FAIL {args.placed}: {len(tied)} spare diodes not open, such as {tied[0]}")
    if not any(cell[0] in diodes for cell in placed.values()):
        sys.exit(f"spares: FAIL {args.placed} holds no spare diode ({', '.join(sorted(diodes))})")
    unfixed = [name for name, cell in placed.items() if cell[1] != "FIXED"]
    if unfixed:
        sys.exit(f"spares: FAIL {args.placed}: {len(unfixed)} spare cells not fixed, such as {unfixed[0]}")
    masters = {}
    for master, *_ in placed.values():
        masters[master] = masters.get(master, 0) + 1
    pins = sum(len(cell[5]) for cell in placed.values())
    print(f"spares: {args.placed}: {len(placed)} cells with {pins} connected pins: "
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    regions, stray = by_region(placed, args.prefix)
    if stray:
        sys.exit(f"spares: FAIL {args.placed}: {stray} names no region and cluster")
    for region, entry in sorted(regions.items()):
        print(f"spares: {region}: {len(entry['c'])} common and {len(entry['s'])} status clusters, "
              + ", ".join(f"{count} {master.removeprefix('sg13g2_')}" for master, count in sorted(entry["masters"].items())))
    passed = [compare(placed, path, args.prefix, diodes) for path in args.layouts]
    print("PASS" if all(passed) else "FAIL")
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
