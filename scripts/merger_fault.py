"""Copies of the merger with a fault in its output stage, for the merger bench and the merger's assertions: the grant
that no longer waits for an empty skid register, the waiting flags taken from the current counts instead of the next
ones, or the output register that never takes the skid register's word."""

import argparse
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
MERGER = REPOSITORY / "rtl" / "edec_merger.sv"

FAULTS = {
    "grant": [("  assign take = ~skid_valid & (|waiting);\n", "  assign take = |waiting;\n"),
              ("  assign grant = skid_valid ? '0 : chosen;\n", "  assign grant = chosen;\n")],
    "waiting": [("    assign waiting_next[e] = count_next != 3'd0;\n", "    assign waiting_next[e] = count != 3'd0;\n")],
    "skid": [("  assign output_valid_next = output_free ? (skid_valid | take) : 1'b1;\n",
              "  assign output_valid_next = output_free ? take : 1'b1;\n")],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    arguments = parser.parse_args()

    text = MERGER.read_text()
    for line, replacement in FAULTS[arguments.fault]:
        if text.count(line) != 1:
            sys.exit(f"merger_fault: line not found once in {MERGER.name}: {line.strip()}")
        text = text.replace(line, replacement)
    arguments.folder.mkdir(parents=True, exist_ok=True)
    copy = arguments.folder / MERGER.name
    copy.write_text(text)
    print(copy)


if __name__ == "__main__":
    main()
