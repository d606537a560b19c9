#!/usr/bin/env python3
# Compares every placed cell of a metal-only ECO's DEF with the DEF it started from
import argparse
import re
import sys
from pathlib import Path


def cells(path):
    text = Path(path).read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"compare_cells: {path} has no COMPONENTS section")
    found = {}
    for entry in re.findall(r"^\s*-\s(.*?);\s*$", section.group(2), re.S | re.M):
        fields = entry.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not place:
            sys.exit(f"compare_cells: {path}: cell {fields[0]} is not placed")
        found[fields[0]] = (fields[1], place.group(1), place.group(2), place.group(3), place.group(4))
    if len(found) != int(section.group(1)):
        sys.exit(f"compare_cells: {path}: COMPONENTS declares {section.group(1)} and holds {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF that the ECO started from")
    parser.add_argument("eco", help="DEF of the ECO")
    args = parser.parse_args()
    start = cells(args.start)
    eco = cells(args.eco)

    changes = {
        "added": sorted(set(eco) - set(start)),
        "removed": sorted(set(start) - set(eco)),
        "resized": sorted(name for name in set(start) & set(eco) if start[name][0] != eco[name][0]),
        "moved": sorted(name for name in set(start) & set(eco)
                        if start[name][0] == eco[name][0] and start[name][1:] != eco[name][1:]),
    }
    print(f"cells: {len(start)} at the start, {len(eco)} after the ECO, "
          + ", ".join(f"{len(names)} {kind}" for kind, names in changes.items()))
    for kind, names in changes.items():
        for name in names[:10]:
            print(f"  {kind}: {name} {start.get(name, '')} {eco.get(name, '')}")
    failed = any(changes.values())
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
