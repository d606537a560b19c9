"""Four-state simulation of edec_top through reset: no output may be unknown once the resets have acted."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tests" / "xcheck" / "xcheck_tb.sv"
SIMULATE = REPOSITORY / "tools" / "xcheck_sim.sh"
BENCH_TOP = "xcheck_tb"
SRAM_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
RUN_SECONDS = 600
BAD_CHAIN = 1


class CheckError(Exception):
    pass


def kit_models():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [root / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              root / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              root / "sg13g2_sram" / "verilog" / f"{SRAM_MACRO}.v",
              root / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for path in models:
        if not path.is_file():
            raise CheckError(f"kit model {path} not found")
    return models


def rtl_sources():
    design = json.loads((REPOSITORY / "design.json").read_text())
    sources = [REPOSITORY / name for name in design["files"]]
    for path in sources:
        if not path.is_file():
            raise CheckError(f"{path} not found")
    return sources


def bad_rtl(work):
    """A copy of the RTL whose reg_ack flip-flop keeps its value through reg_rst_n."""
    copy = work / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    sources = []
    changed = 0
    for path in rtl_sources():
        text = path.read_text()
        if path.name == "edec_regs.sv":
            text, changed = re.subn(r"(if \(!reg_rst_n\) begin\n)\s*reg_ack <= 1'b0;\n", r"\1", text)
        (copy / path.name).write_text(text)
        sources.append(copy / path.name)
    if changed != 1:
        raise CheckError("the reset of reg_ack was not found in edec_regs.sv, so no bad copy was made")
    print(f"xcheck: bad RTL in {copy}: reg_ack left out of the reset in edec_regs.sv")
    return sources


# Flat netlists as written after layout: one cell per statement, pins connected by name to a net or a bus of nets
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]+)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT"}
BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate)")


def bad_layout(netlist, work):
    """A copy of the layout's netlist whose scan_out[BAD_CHAIN] follows a flip-flop without a reset."""
    statements = netlist.read_text().split(";")
    cells = []
    driver = {}
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match:
            continue
        pins = {pin: [net.strip() for net in nets.strip("{}").split(",")]
                for pin, nets in CONNECTION.findall(match.group(3))}
        cells.append((index, match.group(1), match.group(2).strip(), pins))
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = (index, match.group(1), pin, pins)

    # Cell and pin that drive a net once buffers and inverters are passed
    def source(net):
        for _ in range(64):
            if net not in driver:
                return None, None
            index, cell, pin, pins = driver[net]
            if not BUFFERS.match(cell) or "A" not in pins:
                return cell, pin
            net = pins["A"][0]
        return None, None

    # An SRAM read-data register: RESET_B on a tie cell and D straight from the SRAM, so unknown until a read
    flop = None
    for index, cell, name, pins in cells:
        if not cell.startswith("sg13g2_sdfrbp") or not {"Q", "D", "RESET_B"} <= set(pins):
            continue
        if source(pins["RESET_B"][0])[0] in ("sg13g2_tiehi", "sg13g2_tielo") and source(pins["D"][0])[1] == "A_DOUT":
            flop = (name.lstrip("\\"), pins["Q"][0])
            break
    if flop is None:
        raise CheckError(f"no SRAM read-data register without a reset in {netlist}, so no bad copy was made")

    port = f"scan_out[{BAD_CHAIN}]"
    if port not in driver or not BUFFERS.match(driver[port][1]):
        raise CheckError(f"{port} is not driven by a buffer in {netlist}, so no bad copy was made")
    index = driver[port][0]
    statements[index] = re.sub(r"\.A\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda match: f".A({flop[1]} )", statements[index],
                               count=1)
    copy = work / "layout.v"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(";".join(statements))
    print(f"xcheck: bad layout netlist in {copy}: {port} follows {flop[0]}, which has no reset")
    return [copy]


def simulate(name, sources, work, seed):
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    lines = [f"-v {path}" for path in kit_models()] + [str(path) for path in sources] + [str(BENCH)]
    files.write_text("\n".join(lines) + "\n")
    log = work / "sim.log"
    try:
        result = subprocess.run([str(SIMULATE), str(files), BENCH_TOP, str(seed), str(log), str(work / "cache")],
                                timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation over {RUN_SECONDS} s")
    text = log.read_text() if log.is_file() else ""
    for line in text.splitlines():
        if line.startswith("UNKNOWN "):
            print(f"xcheck {name}: {line}")
    verdicts = [line for line in text.splitlines() if line.startswith("XCHECK ")]
    if result.returncode != 0:
        raise CheckError(f"simulator exited with {result.returncode}, see {log}")
    if len(verdicts) != 1:
        raise CheckError(f"{len(verdicts)} verdicts from the bench, see {log}")
    print(f"xcheck {name}: {verdicts[0]}")
    if not verdicts[0].startswith("XCHECK PASS"):
        raise CheckError(f"unknown outputs, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", action="append", choices=["rtl", "netlist", "layout", "bad", "bad-layout"],
                        help="rtl, netlist (the synthesized one), layout (a netlist with the scan chains stitched), "
                             "bad (RTL with a reset removed) or bad-layout (the layout's netlist with "
                             f"scan_out[{BAD_CHAIN}] on a flip-flop without a reset); rtl and netlist when not given")
    parser.add_argument("--netlist", default="build/synth/edec_top.v")
    parser.add_argument("--layout", default="build/edec/final.v")
    parser.add_argument("--work", default="build/xcheck")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    failures = 0
    for design in arguments.design or ["rtl", "netlist"]:
        work = Path(arguments.work).resolve() / design
        try:
            if design == "rtl":
                sources = rtl_sources()
            elif design in ("netlist", "layout", "bad-layout"):
                path = arguments.netlist if design == "netlist" else arguments.layout
                sources = [Path(path).resolve()]
                if not sources[0].is_file():
                    raise CheckError(f"netlist {path} not found")
                if design == "bad-layout":
                    sources = bad_layout(sources[0], work)
            else:
                sources = bad_rtl(work)
            simulate(design, sources, work, arguments.seed)
        except (CheckError, OSError) as error:
            print(f"xcheck {design}: {error}")
            failures += 1
    print("xcheck: PASS" if failures == 0 else "xcheck: FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
