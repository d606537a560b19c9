"""Copies of the RTL with a fault in the crossing: TRUNC loaded in every cycle outside the capture cycle, for the
crossing's assertions, or, for the crossing bench, the status copy taken at every round end whatever the core's
ready flag says, or the launch register loaded already in the first round after a register reset."""

import argparse
import json
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

CAPTURED = "      {core_enable, core_trunc, core_height, core_width} <= config_held;\n"
UNQUALIFIED = """      {core_enable, core_height, core_width} <= {config_held[17], config_held[11:0]};
"""
TAIL = """    end
  end
"""
RESET = "      core_trunc <= 5'd0;\n"
LOADED_ALWAYS = """
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_trunc <= 5'd0;
    end else if (!capture) begin
      core_trunc <= config_held[16:12];
    end
  end
"""

QUALIFIED_COPY = "  assign copy_load = round_end & ready_seen;\n"
UNQUALIFIED_COPY = "  assign copy_load = round_end;\n"

HELD_LOAD = "  assign launch_load = round_start & ~launch_hold;\n"
FIRST_ROUND_LOAD = "  assign launch_load = round_start;\n"
HELD_ROUND_WRITTEN = "        written_in_round <= launch_hold;\n"
FIRST_ROUND_CLEAN = "        written_in_round <= 1'b0;\n"


def load_truncation_always(text):
    if text.count(RESET) != 1:
        sys.exit("crossing_fault: the reset of core_trunc was not found")
    text = text.replace(RESET, "")
    start = text.find(CAPTURED)
    if start < 0 or text.find(TAIL, start) < 0:
        sys.exit("crossing_fault: the core side's capture of the configuration was not found")
    rest = text[start + len(CAPTURED):]
    end = rest.find(TAIL) + len(TAIL)
    return text[:start] + UNQUALIFIED + rest[:end] + LOADED_ALWAYS + rest[end:]


def copy_without_ready(text):
    if text.count(QUALIFIED_COPY) != 1:
        sys.exit("crossing_fault: the status copy's enable was not found")
    return text.replace(QUALIFIED_COPY, UNQUALIFIED_COPY)


def load_in_first_round(text):
    if text.count(HELD_LOAD) != 1 or text.count(HELD_ROUND_WRITTEN) != 1:
        sys.exit("crossing_fault: the launch register's hold after a register reset was not found")
    return text.replace(HELD_LOAD, FIRST_ROUND_LOAD).replace(HELD_ROUND_WRITTEN, FIRST_ROUND_CLEAN)


FAULTS = {"truncation": load_truncation_always, "ready": copy_without_ready, "hold": load_in_first_round}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--fault", choices=sorted(FAULTS), default="truncation")
    arguments = parser.parse_args()

    design = json.loads((REPOSITORY / "design.json").read_text())
    arguments.folder.mkdir(parents=True, exist_ok=True)
    copies = []
    changed = False
    for name in design["files"]:
        source = REPOSITORY / name
        text = source.read_text()
        if source.name == "edec_cfg_sync.sv":
            text = FAULTS[arguments.fault](text)
            changed = True
        copy = arguments.folder / source.name
        copy.write_text(text)
        copies.append(str(copy))
    if not changed:
        sys.exit("crossing_fault: edec_cfg_sync.sv is not among the design's files")
    print(" ".join(copies))


if __name__ == "__main__":
    main()
