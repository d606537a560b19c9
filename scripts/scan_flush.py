"""Shifts a pseudo-random pattern through every scan chain of the stitched netlist in Verilator."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tests" / "scan" / "scan_flush_tb.sv"
CLOCK_GATE_MODEL = REPOSITORY / "tests" / "scan" / "slgcp_model.v"
BENCH_TOP = "scan_flush_tb"
CHAIN_CLOCKS = ["clk"] * 7 + ["reg_clk"]
SRAM_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BUILD_SECONDS = 900
RUN_SECONDS = 300


class FlushError(Exception):
    pass


def kit_paths():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    liberty = root / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = [root / "sg13g2_sram" / "verilog" / f"{SRAM_MACRO}.v",
            root / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for path in [liberty, *sram]:
        if not path.is_file():
            raise FlushError(f"kit file {path} not found")
    return liberty, sram


def read_chains(path):
    """Chains of the stitching report as {index: (clock, [instance, ...])}."""
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.match(r"^chain (\d+) (\S+) (\d+)$", line)
        if header:
            current = int(header.group(1))
            chains[current] = (header.group(2), int(header.group(3)), [])
        elif line.startswith("  ") and current is not None and line.strip():
            # The report escapes brackets in names (u_merger/entry\[2\]), the netlist does not.
            chains[current][2].append(re.sub(r"\\(.)", r"\1", line.strip()))
        elif line.strip():
            raise FlushError(f"{path}:{number}: unparsed line '{line}'")
    if sorted(chains) != list(range(len(CHAIN_CLOCKS))):
        raise FlushError(f"{path}: chains {sorted(chains)}, expected 0 to {len(CHAIN_CLOCKS) - 1}")
    result = {}
    for index, (clock, length, members) in chains.items():
        if clock != CHAIN_CLOCKS[index]:
            raise FlushError(f"{path}: chain {index} on {clock}, the bench clocks it from {CHAIN_CLOCKS[index]}")
        if length != len(members) or length == 0:
            raise FlushError(f"{path}: chain {index} states {length} flip-flops and lists {len(members)}")
        result[index] = (clock, members)
    return result


def make_cell_models(liberty, work):
    """Behavioural models of the cells from their Liberty functions (clock gates are left out there)."""
    models = work / "cells.v"
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                             f"write_verilog -noattr {models}"],
                            capture_output=True, text=True, timeout=BUILD_SECONDS)
    if result.returncode != 0 or not models.is_file():
        raise FlushError(f"cell models from {liberty} failed: {result.stderr.strip()[-500:]}")
    return models


# Bad netlists

def scd_connection(text, instance):
    """Span of the net on the SCD pin of one scan flip-flop in a flat netlist."""
    name = re.escape(instance)
    header = re.search(rf"^\s*sg13g2_sdf\w+\s+\\?{name}\s*\(", text, re.MULTILINE)
    if not header:
        raise FlushError(f"scan flip-flop {instance} not found in the netlist")
    end = text.index(");", header.end())
    pin = re.compile(r"\.SCD\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, header.end(), end)
    if not pin:
        raise FlushError(f"{instance} has no SCD connection")
    return pin.start(1), pin.end(1)


def rewire(text, changes):
    """Applies {(start, end): new net} to the netlist text."""
    for (start, end), net in sorted(changes.items(), reverse=True):
        text = text[:start] + net + text[end:]
    return text


def break_netlist(netlist, chains, kind, path):
    text = netlist.read_text()
    if kind == "cut":
        members = chains[3][1]
        victim = members[len(members) // 2]
        changes = {scd_connection(text, victim): "1'b0"}
        note = f"chain 3 cut at {victim} (SCD tied low)"
    else:
        # A flip-flop of chain 0 trades places with one of chain 7 on the other clock.
        core = chains[0][1]
        register = chains[7][1]
        first = len(core) // 2
        second = len(register) // 2
        spans = [scd_connection(text, name) for name in
                 (core[first], register[second], core[first + 1], register[second + 1])]
        nets = [text[start:end] for start, end in spans]
        changes = {spans[0]: nets[1], spans[1]: nets[0], spans[2]: nets[3], spans[3]: nets[2]}
        note = f"{core[first]} of chain 0 swapped with {register[second]} of chain 7"
    path.write_text(rewire(text, changes))
    print(f"scan_flush: bad netlist {path}: {note}")
    return path


def build(work, netlist, models, sram, threads):
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", BENCH_TOP,
               "--Mdir", str(objects), "-o", BENCH_TOP,
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               str(BENCH), str(netlist), str(models), str(CLOCK_GATE_MODEL), *map(str, sram)]
    started = time.time()
    with open(work / "build.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            raise FlushError(f"Verilator build over {BUILD_SECONDS} s")
    if result.returncode != 0:
        raise FlushError(f"Verilator build failed, see {work / 'build.log'}")
    print(f"scan_flush: built in {time.time() - started:.0f} s")
    return objects / BENCH_TOP


def run(binary, work, chains, seed):
    arguments = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+seed={seed}"]
    arguments += [f"+length{index}={len(members)}" for index, (clock, members) in sorted(chains.items())]
    log = work / "flush.log"
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=RUN_SECONDS, cwd=work)
    except subprocess.TimeoutExpired:
        raise FlushError(f"simulation over {RUN_SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    # Verilator's own closing lines start with "- ".
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if line.startswith("CHAIN ") or line.startswith("chain "):
            print(f"scan_flush: {line}")
    if result.returncode != 0:
        raise FlushError(f"simulation exited with {result.returncode}, see {log}")
    verdicts = [line for line in lines if line.startswith("CHAIN ")]
    passed = [line for line in verdicts if line.endswith(" OK")]
    if not lines or not lines[-1].startswith("FLUSH "):
        raise FlushError(f"no verdict from the bench, see {log}")
    if len(verdicts) != len(chains):
        raise FlushError(f"{len(verdicts)} chain verdicts for {len(chains)} chains, see {log}")
    if lines[-1] != "FLUSH PASS" or len(passed) != len(chains):
        raise FlushError(f"{len(chains) - len(passed)} of {len(chains)} chains broken")
    return len(passed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/edec/7_detail_place.v")
    parser.add_argument("--chains", default="build/edec/scan_chains.txt", help="the stitching step's chain report")
    parser.add_argument("--work", default="build/scan_flush")
    parser.add_argument("--break", dest="broken", choices=["cut", "swap"],
                        help="flush a copy of the netlist with one chain cut or two flip-flops swapped")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        netlist = Path(arguments.netlist)
        report = Path(arguments.chains)
        for path in (netlist, report):
            if not path.is_file():
                raise FlushError(f"{path} not found")
        work = Path(arguments.work).resolve() / (arguments.broken or "netlist")
        work.mkdir(parents=True, exist_ok=True)

        chains = read_chains(report)
        for index, (clock, members) in sorted(chains.items()):
            print(f"scan_flush: chain {index} on {clock}, {len(members)} flip-flops")
        liberty, sram = kit_paths()
        models = make_cell_models(liberty, work)
        if arguments.broken:
            netlist = break_netlist(netlist, chains, arguments.broken, work / f"{arguments.broken}.v")
        binary = build(work, netlist, models, sram, arguments.threads)
        count = run(binary, work, chains, arguments.seed)
    except (FlushError, OSError) as error:
        print(f"scan_flush: {error}")
        print("scan_flush: FAIL")
        return 1
    print(f"scan_flush: {count} chains shift their length exactly")
    print("scan_flush: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
