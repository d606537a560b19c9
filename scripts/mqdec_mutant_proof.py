"""Proves that mutant 102 of the seed-1 draw on the changed RTL cannot change the arithmetic decoder. The mutant cuts
the term same2[2*i+1] & less2[2*i] for one group i of the second compare level in the decoder's interval_low compare
(A against 2Qe). The proof has two parts, each a SAT proof of the decoder's own logic with its two registers made
inputs:

- For every row of the context table's probability table, a normalized A (bit 15 set) stays normalized after a
  decision, so A[15] is 1 in every cycle (A is 0x8000 after reset and after a load).
- For every Qe of that table and every normalized A, the decoder with the mutant gives the same outputs and the same
  next A and C as without it, whatever the other inputs.

Qe comes from the context table's current row, which is loaded only from its initial row or from the probability
table, so together the two parts show that the mutant changes no output from reset on. With --group 3 the script
cuts the same term of the top group instead, a change that the bench catches, and the proof must fail."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

COMPARE = "      less4[i] = less2[2*i+1] | (same2[2*i+1] & less2[2*i]);\n"
FUNCTION = re.compile(r"  function automatic logic below\(.*?\n  endfunction\n", re.S)
USE = "  assign interval_low = below(interval, {qe[14:0], 1'b0});\n"
STATE = "  logic [15:0] interval;\n  logic [15:0] code;\n"
LAST_INPUT = "  input  logic [14:0] bits,\n"
STATE_PORTS = ("  input  logic [14:0] bits,\n  input  logic [15:0] interval,\n  input  logic [15:0] code,\n"
               "  output logic [15:0] next_interval,\n  output logic [15:0] next_code,\n")
REGISTERS = "  // A and Chigh\n"


def core(text, name):
    """The decoder with A and C as inputs and the values that a decision loads into them as outputs."""
    for piece in (STATE, LAST_INPUT, REGISTERS, "module edec_mqdec ("):
        if text.count(piece) != 1:
            sys.exit("mqdec_mutant_proof: %r was not found in the decoder" % piece.strip())
    text = text.replace("module edec_mqdec (", "module %s (" % name)
    text = text.replace(STATE, "").replace(LAST_INPUT, STATE_PORTS)
    head, tail = text.split(REGISTERS)
    step = re.search(r"end else if \(decide\) begin\n(.*?)\n    end\n", tail, re.S)
    if not step:
        sys.exit("mqdec_mutant_proof: the decision's update of A and C was not found")
    lines = [line.strip().rstrip(";") for line in step.group(1).splitlines()]
    if sorted(line.split(" <= ")[0] for line in lines) != ["code", "interval"]:
        sys.exit("mqdec_mutant_proof: a decision updates more than A and C")
    assigns = "".join("  assign next_%s;\n" % line.replace(" <= ", " = ") for line in lines)
    return head + assigns + "\nendmodule\n"


def mutant(text, group):
    """The decoder with the term cut in the compare of interval_low alone, which is where the mutant sits."""
    function = FUNCTION.search(text)
    if not function or function.group(0).count(COMPARE) != 1 or text.count(USE) != 1:
        sys.exit("mqdec_mutant_proof: the compare of interval_low was not found")
    cut = COMPARE.replace("& less2[2*i])", "& (i == %d ? 1'b0 : less2[2*i]))" % group)
    copy = function.group(0).replace("logic below(", "logic below_cut(").replace("below = ", "below_cut = ")
    copy = copy.replace(COMPARE, cut)
    text = text[:function.end()] + "\n" + copy + text[function.end():]
    return text.replace(USE, USE.replace("below(", "below_cut("))


def probability_rows(path):
    """(Qe, LPS shift) of every index of the table, the default included, with Qe as the decoder sees it."""
    text = path.read_text()
    rows = re.findall(r"table_probability = '\{qe: 14'h([0-9A-Fa-f]+), shift: 4'd(\d+)\}", text)
    initial = re.search(r"INITIAL_ROW = '\{qe: 14'h([0-9A-Fa-f]+), shift: 4'd(\d+)", text)
    if len(rows) < 47 or not initial:
        sys.exit("mqdec_mutant_proof: the probability table of %s was not found" % path)
    if "assign qe = {1'b0, current.qe, 1'b1};" not in text:
        sys.exit("mqdec_mutant_proof: the context table does not give Qe as {0, row, 1}")
    pairs = {((int(value, 16) << 1) | 1, int(shift)) for value, shift in rows + [initial.groups()]}
    return sorted(pairs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--rtl", type=Path, default=REPOSITORY / "rtl")
    parser.add_argument("--group", type=int, default=1, choices=range(4))
    arguments = parser.parse_args()

    source = (arguments.rtl / "edec_mqdec.sv").read_text()
    rows = probability_rows(arguments.rtl / "edec_ctx_table.sv")

    arguments.folder.mkdir(parents=True, exist_ok=True)
    (arguments.folder / "gold.sv").write_text(core(source, "gold"))
    (arguments.folder / "gate.sv").write_text(core(mutant(source, arguments.group), "gate"))

    # one proof a line, so that a failing one names its row
    script = ["read_slang --top gold --top gate gold.sv gate.sv", "proc", "opt_clean",
              "miter -equiv -flatten -make_outputs gold gate miter", "flatten miter", "opt -fast"]
    proofs = []
    for qe, shift in rows:
        script.append("sat -prove next_interval[15] 1'b1 -set qe 16'h%04x -set lps_shift 4'd%d "
                      "-set interval[15] 1'b1 gold" % (qe, shift))
        proofs.append("A normalized after a decision with Qe %04x and shift %d" % (qe, shift))
    for qe in sorted({qe for qe, _ in rows}):
        script.append("sat -prove trigger 0 -set in_qe 16'h%04x -set in_interval[15] 1'b1 miter" % qe)
        proofs.append("mutant of group %d equal to the decoder with Qe %04x" % (arguments.group, qe))
    (arguments.folder / "proof.ys").write_text("\n".join(script) + "\n")

    run = subprocess.run(["yosys", "-s", "proof.ys"], cwd=arguments.folder, capture_output=True, text=True)
    (arguments.folder / "proof.log").write_text(run.stdout + run.stderr)
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", run.stdout)
    if run.returncode != 0 or len(verdicts) != len(proofs):
        sys.exit("mqdec_mutant_proof: yosys gave %d of %d verdicts (exit %d), see %s" % (
            len(verdicts), len(proofs), run.returncode, arguments.folder / "proof.log"))
    failed = [proof for proof, verdict in zip(proofs, verdicts) if "FAIL" in verdict]
    for proof in failed:
        print("not proved: " + proof)
    print("%d of %d proofs hold over %d distinct rows of the table" % (len(proofs) - len(failed), len(proofs),
                                                                        len(rows)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
