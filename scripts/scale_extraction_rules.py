"""Writes extraction rules for an RC corner: the nominal rules with every capacitance times a factor."""

import argparse
import sys
from pathlib import Path


def scale_rules(source, factor):
    lines = []
    section = None
    in_table = False
    rows = 0
    for number, line in enumerate(source.read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["Metal"] and len(fields) >= 3:
            section = fields[2]
        elif fields[:2] == ["DIST", "count"]:
            in_table = True
        elif fields == ["END", "DIST"]:
            in_table = False
        elif in_table:
            if len(fields) != 4 or section is None:
                raise ValueError(f"{source}:{number}: not a table row: {line}")
            # Rows of the resistance tables carry no capacitance and stay as they are.
            if section != "RESOVER":
                distance, coupling, fringe, resistance = fields
                line = f"{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}"
                rows += 1
        lines.append(line)
    if in_table:
        raise ValueError(f"{source}: last table has no END DIST")
    if rows == 0:
        raise ValueError(f"{source}: no capacitance table found")
    return lines, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("factor", type=float)
    arguments = parser.parse_args()
    try:
        lines, rows = scale_rules(arguments.source, arguments.factor)
    except (OSError, ValueError) as error:
        sys.exit(f"scale_extraction_rules: {error}")
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    arguments.target.write_text("\n".join(lines) + "\n")
    print(f"scale_extraction_rules: {arguments.target}: coupling and fringe x{arguments.factor:g} in {rows} table rows")


if __name__ == "__main__":
    main()
