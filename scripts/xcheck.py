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
    parser.add_argument("--design", action="append", choices=["rtl", "netlist", "bad"],
                        help="rtl, netlist (the synthesized one) or bad (RTL with a reset removed); "
                             "rtl and netlist when not given")
    parser.add_argument("--netlist", default="build/synth/edec_top.v")
    parser.add_argument("--work", default="build/xcheck")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    failures = 0
    for design in arguments.design or ["rtl", "netlist"]:
        work = Path(arguments.work).resolve() / design
        try:
            if design == "rtl":
                sources = rtl_sources()
            elif design == "netlist":
                sources = [Path(arguments.netlist).resolve()]
                if not sources[0].is_file():
                    raise CheckError(f"netlist {arguments.netlist} not found")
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
