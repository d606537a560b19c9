"""Copies of the RTL with a fault in the crossing: TRUNC loaded in every cycle outside the capture cycle, for the
crossing's assertions, or, for the crossing bench, the status copy taken at every round end whatever the core's
ready flag says, a core reset that presets the core's half of the handshake (its acknowledge and request synchronizer
to 1), or a register reset that presets the register side's half (its request to 0 and acknowledge synchronizer to
1). For the changed RTL
of the metal-only ECO level, the error clear given in every cycle of a round, or its launch bit loaded at every
register clock edge, for the clear's assertions, and for the clear runs of the patched bench the launched clear kept
through a register reset, the clear carried one round late, or ERR_COUNT counting on past 0xFFFF."""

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

REQUEST_SYNC = """  edec_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
"""
REQUEST_SYNC_PRESET = """  edec_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
"""
ACK_RESET = """  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      round_ack <= 1'b0;
"""
ACK_PRESET = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_ack <= 1'b1;
"""
ACK_SYNC = """  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (crossing_rst_n),
"""
ACK_SYNC_PRESET = """  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
"""
REQUEST_RESET = """  always_ff @(posedge reg_clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      round_request <= 1'b0;
"""
REQUEST_PRESET = """  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      round_request <= 1'b0;
"""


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


def core_half_preset(text):
    if text.count(REQUEST_SYNC) != 1 or text.count(ACK_RESET) != 1:
        sys.exit("crossing_fault: the core side's handshake reset was not found")
    return text.replace(REQUEST_SYNC, REQUEST_SYNC_PRESET).replace(ACK_RESET, ACK_PRESET)


def register_half_preset(text):
    if text.count(ACK_SYNC) != 1 or text.count(REQUEST_RESET) != 1:
        sys.exit("crossing_fault: the register side's handshake reset was not found")
    return text.replace(ACK_SYNC, ACK_SYNC_PRESET).replace(REQUEST_RESET, REQUEST_PRESET)


CLEAR_PULSE = "      core_error_clear <= capture & config_held_clear;\n"
CLEAR_LEVEL = "      core_error_clear <= config_held_clear;\n"
CLEAR_RESET = "      config_held_clear <= 1'b0;\n"
CLEAR_LAUNCH = "      config_held_clear <= clear_pending;\n"
CLEAR_EVERY_EDGE = """
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      config_held_clear <= 1'b0;
    end else begin
      config_held_clear <= clear_pending;
    end
  end
"""
LAUNCH_GATE = "  edec_clock_gate u_launch_gate (\n"


KEPT_LAUNCH_RESET = """      config_held_enable <= 1'b0;
      config_held_clear <= 1'b0;
"""
KEPT_LAUNCH = """      config_held_enable <= 1'b0;
"""
PENDING = """    if (!reg_rst_n) begin
      clear_pending <= 1'b0;
    end else if (reg_status_clear) begin
      clear_pending <= 1'b1;
    end else if (launch_load) begin
      clear_pending <= 1'b0;
    end
"""
PENDING_ROUND_LATE = """    if (!reg_rst_n) begin
      clear_waiting <= 1'b0;
      clear_pending <= 1'b0;
    end else if (reg_status_clear) begin
      clear_waiting <= 1'b1;
    end else if (launch_load) begin
      clear_waiting <= 1'b0;
      clear_pending <= clear_waiting;
    end
"""
PENDING_DECLARED = "  logic clear_pending;\n"
SATURATED = "        if (error_count != 16'hffff) begin\n"
WRAPPING = "        if (1'b1) begin\n"


def clear_in_every_cycle(text):
    if text.count(CLEAR_PULSE) != 1:
        sys.exit("crossing_fault: the core side's error clear was not found")
    return text.replace(CLEAR_PULSE, CLEAR_LEVEL)


def clear_at_every_edge(text):
    if text.count(CLEAR_RESET) != 1 or text.count(CLEAR_LAUNCH) != 1 or text.count(LAUNCH_GATE) != 1:
        sys.exit("crossing_fault: the launch register's error clear was not found")
    text = text.replace(CLEAR_RESET, "").replace(CLEAR_LAUNCH, "")
    return text.replace(LAUNCH_GATE, CLEAR_EVERY_EDGE.lstrip("\n") + "\n" + LAUNCH_GATE)


def launch_kept_through_reset(text):
    if text.count(KEPT_LAUNCH_RESET) != 1:
        sys.exit("crossing_fault: the register reset of the launched clear was not found")
    return text.replace(KEPT_LAUNCH_RESET, KEPT_LAUNCH)


def clear_one_round_late(text):
    if text.count(PENDING) != 1 or text.count(PENDING_DECLARED) != 1:
        sys.exit("crossing_fault: the pending clear was not found")
    text = text.replace(PENDING_DECLARED, PENDING_DECLARED + "  logic clear_waiting;\n")
    return text.replace(PENDING, PENDING_ROUND_LATE)


def count_past_limit(text):
    if text.count(SATURATED) != 1:
        sys.exit("crossing_fault: the saturation of ERR_COUNT was not found")
    return text.replace(SATURATED, WRAPPING)


FAULTS = {"truncation": load_truncation_always, "ready": copy_without_ready, "core_preset": core_half_preset,
          "register_preset": register_half_preset,
          "clear": clear_in_every_cycle, "clear_launch": clear_at_every_edge,
          "launch_kept": launch_kept_through_reset, "clear_late": clear_one_round_late,
          "count_wraps": count_past_limit}
FAULTY_FILE = {"count_wraps": "edec_distributor.sv"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--fault", choices=sorted(FAULTS), default="truncation")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    arguments = parser.parse_args()

    design = json.loads((REPOSITORY / arguments.design).read_text())
    arguments.folder.mkdir(parents=True, exist_ok=True)
    copies = []
    changed = False
    for name in design["files"]:
        source = REPOSITORY / name
        text = source.read_text()
        if source.name == FAULTY_FILE.get(arguments.fault, "edec_cfg_sync.sv"):
            text = FAULTS[arguments.fault](text)
            changed = True
        copy = arguments.folder / source.name
        copy.write_text(text)
        copies.append(str(copy))
    if not changed:
        sys.exit("crossing_fault: %s is not among the design's files" % FAULTY_FILE.get(arguments.fault,
                                                                                  "edec_cfg_sync.sv"))
    print(" ".join(copies))


if __name__ == "__main__":
    main()
