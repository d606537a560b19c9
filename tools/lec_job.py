"""Lays out an eqcheck working folder: the RTL reference, a copy of the netlist and the job file."""

import argparse
import os
import re
import shutil
import subprocess
import sys

TEMPLATE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "lec_job.yaml.in")
SCAN_OUTPUTS = "scan_out"
HELD_IN_FUNCTION = "{scan_en: 0, test_mode: 0}"


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def without_output(netlist, top, port):
    # The port becomes a plain wire of the top, so that the netlist matches a reference without it.
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);", netlist, re.S | re.M)
    body_end = netlist.index("endmodule", header.end())
    ports = [p.strip() for p in header.group(1).split(",")]
    head = netlist[: header.start(1)] + ", ".join(p for p in ports if p != port) + netlist[header.end(1): header.end()]
    body = re.sub(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2",
                  netlist[header.end(): body_end], count=1, flags=re.M)
    return head + body + netlist[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--kind", choices=["synth", "layout"], required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--libs", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    # eqcheck refuses links on its paths and inputs in its own folder: work in the real folder, inputs one below.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.libs.split()]

    reference = [
        "gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
        "--findings", os.path.join(inputs, "findings.txt"),
    ]
    for parameter in args.parameter:
        reference += ["-G", parameter]
    for lib in libs:
        reference += ["--lib", lib]
    if args.kind == "layout":
        reference += ["--remove-port", SCAN_OUTPUTS]
    reference += args.sources.split()
    result = subprocess.run(reference, capture_output=True, text=True)
    with open(os.path.join(work, "ref.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"the reference was not written, see {work}/ref.log")

    with open(args.netlist) as source:
        netlist = source.read()
    if args.kind == "layout":
        netlist = without_output(netlist, args.top, SCAN_OUTPUTS)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(netlist)

    extra = []
    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints.append("in/stages")
    if hints:
        extra.append(f"hints: {yaml_list(hints)}")
    if args.kind == "layout":
        extra.append(f"constants: {HELD_IN_FUNCTION}")

    with open(TEMPLATE) as template:
        job = template.read().format(
            top=args.top, libs=yaml_list(libs), budget=args.budget, extra="\n".join(extra))
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write(job)


if __name__ == "__main__":
    main()
