#!/usr/bin/env python3
# Compares outline, pins, macro and spare cell placement and power grid of the ECO layout with the frozen one
import argparse
import glob
import os
import re
import sys
from collections import Counter
from pathlib import Path


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def entries(body):
    return [" ".join(entry.split()) for entry in re.findall(r"^\s*-\s(.*?);\s*$", body, re.S | re.M)]


def block_masters(lefs):
    masters = set()
    for lef in lefs:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                masters.add(name)
    return masters


def layout(path, masters):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not units or not die:
        sys.exit(f"compare_frozen: {path} has no UNITS or DIEAREA")
    view = {
        "units": Counter([units.group(1)]),
        "outline": Counter(["DIEAREA " + " ".join(die.group(1).split())]),
        "pins": Counter(entries(section(text, "PINS"))),
        "macros": Counter(),
        "spares": Counter(),
        "power grid": Counter(),
    }
    view["outline"].update(" ".join(row.split()) for row in re.findall(r"^\s*ROW\s+(.*?);", text, re.M))

    for entry in entries(section(text, "COMPONENTS")):
        fields = entry.split()
        if fields[1] in masters:
            view["macros"][entry] += 1
        elif fields[0].startswith("spare_"):
            view["spares"][entry] += 1

    vias = {entry.split()[0]: entry for entry in entries(section(text, "VIAS"))}
    for entry in entries(section(text, "SPECIALNETS")):
        if not re.search(r"\+\s*USE\s+(POWER|GROUND)\b", entry):
            continue
        net = entry.split()[0]
        wiring = re.sub(r"\+\s*USE\s+\w+", "", entry)
        start = re.search(r"\+\s*(ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON)\b", wiring)
        if not start:
            continue
        for segment in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER)\b", wiring[start.start():]):
            segment = " ".join(segment.split())
            if segment:
                view["power grid"][f"{net}: {segment}"] += 1
                for token in segment.split():
                    if token in vias:
                        view["power grid"][f"via {vias[token]}"] = 1
    return view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="DEF of the frozen level")
    parser.add_argument("eco", help="DEF of the ECO level")
    parser.add_argument("--lef", action="append", help="LEF naming the macros (default: the kit's SRAM LEFs)")
    args = parser.parse_args()
    lefs = args.lef or glob.glob(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))
    masters = block_masters(lefs)
    if not masters:
        sys.exit("compare_frozen: no CLASS BLOCK macro in the LEF files")
    frozen = layout(args.frozen, masters)
    eco = layout(args.eco, masters)
    for path, view in ((args.frozen, frozen), (args.eco, eco)):
        for key in ("pins", "macros", "spares", "power grid"):
            if not view[key]:
                sys.exit(f"compare_frozen: {path} has no {key}")

    failed = False
    for key in frozen:
        missing = sorted((frozen[key] - eco[key]).elements())
        added = sorted((eco[key] - frozen[key]).elements())
        print(f"{key}: {sum(frozen[key].values())} items, {'same' if not missing and not added else f'{len(missing)} missing, {len(added)} added'}")
        for item in missing[:10]:
            print(f"  frozen only: {item[:160]}")
        for item in added[:10]:
            print(f"  ECO only:    {item[:160]}")
        failed |= bool(missing or added)
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
