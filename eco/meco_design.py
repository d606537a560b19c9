"""Writes the design description of the metal-only ECO level from design.json, with the patched copies of the RTL
and the bench in place of the locked files."""

import argparse
import json
import sys
from pathlib import Path


def moved(name, copies):
    copy = copies / name
    if not copy.is_file():
        sys.exit(f"meco_design: {copy} is missing, so {name} was not copied")
    return copy.as_posix()


def read_runs(path):
    runs = []
    for line in path.read_text().splitlines():
        entry = line.strip()
        if not entry or entry.startswith("#"):
            continue
        if entry in runs:
            sys.exit(f"meco_design: {path} lists the run {entry} twice")
        runs.append(entry)
    if not runs:
        sys.exit(f"meco_design: {path} lists no run")
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=Path, default=Path("design.json"))
    parser.add_argument("--copies", type=Path, required=True)
    parser.add_argument("--runs", type=Path, help="the patched bench's runs, one plusargs entry a line")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    design = json.loads(arguments.base.read_text())
    design["files"] = [moved(name, arguments.copies) for name in design["files"]]
    design["bench"]["files"] = [moved(name, arguments.copies) for name in design["bench"]["files"]]
    if arguments.runs:
        design["bench"]["plusargs"] = read_runs(arguments.runs)

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
