# Zebrafinch-EDEC

Zebrafinch-EDEC is the bitplane wavelet entropy decoder of a scalable video decoder chip, in IHP SG13G2. It takes
compressed 64x64 code blocks from the stream front end on a 32-bit AXI4-Stream, decodes each block bitplane by
bitplane from its top bitplane down to a programmed truncation bitplane, and sends the magnitude and sign bits of
16-coefficient groups to the inverse wavelet transform on a second 32-bit AXI4-Stream. Four decode engines run side
by side, each with an MQ arithmetic decoder that makes one decision per cycle at 140 MHz and two 256x32 SRAMs (the
input ring and the significance and sign bitmaps), 560 M decisions/s in all. A register port on its own 25 MHz clock
sets the truncation bitplane and the nominal block size and reads status.

![Routed layout: west column, engines 0 and 1, centre column, engines 2 and 3; ring SRAMs on the north edge, bitmap SRAMs on the south edge](runs/edec_routed.png)

## Releases

Releases are named by their commit, and the repository holds no tags.

- **Release 2.0** builds the block with four engines and eight SRAMs. Its figures come from `make signoff
  SIGNOFF_OPTIONS=--record` on a clean checkout of commit 30ac396, which gave SIGNOFF PASS at the block level `edec`
  (29 checks) and at its kit-update ECO level `edec_eco` (30 checks), with every project check passing
  (`runs/release_2_0.rst`, `runs/signoff.csv`). Release 2.0 is commit be2d925, which adds only
  the recorded figures, the pictures and a sizing record: `make release` on a clean checkout of it passed the release
  bars of both levels (`signoff run --release`, 30 and 31 checks, the same figures) and built and read back the
  hand-off views of both levels in both modes. The block is signed off at both levels.
- **Release 1.1** is commit 67f8050, with three engines, signed off at both levels from the recorded run of commit
  075702b (`runs/release_1_1.rst`). A clean checkout of it still passes sign-off's lock, design and bench checks
  (3 of 3) and synthesizes to its 26,074 cells; its layout and full sign-off were not rerun.
- **Release 1.0** is commit de81d8e, with three engines and about twice the cells of release 1.1, signed off at both
  levels (`runs/release.rst`).

## Targets and results

Release 2.0, from the recorded run of commit 30ac396 (`runs/signoff_excerpt.txt`, `runs/signoff_eco_excerpt.txt`).
Slack is at slow for setup and at fast for hold.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.14 ns (140 MHz), 0.2 ns uncertainty, 5% derates | setup slack +0.755 ns (functional), +4.458 ns (shift) | sign-off `edec`, slack |
| hold, fast corner | 50 ps uncertainty | hold slack +0.077 ns (both modes) | sign-off `edec`, slack |
| scan shift and register clock | 40 ns (25 MHz), asynchronous inputs within 7 ns | setup +4.458 ns (clears from `rst_n`), hold +0.077 ns | sign-off `edec`, slack |
| decision-loop slack | at least 0.3 ns at slow, at placement and at sign-off | +1.243 ns at placement, +0.996 ns at sign-off | `runs/runs.rst`, `doc/integration_figures.rst` |
| loop with the kit update | not negative at slow | +0.613 ns (the ECO level's worst path, +0.614 ns in sign-off's slack check) | `doc/integration_figures.rst`; sign-off `edec_eco`, slack |
| paths across the strip at sign-off | met | stream input +2.188 ns, `m_axis_tready` +1.211 ns, write bus to engines 0 and 3 +2.547 and +3.209 ns, credits +5.153 ns at least | `runs/runs.rst` |
| banned cells after the ECO | none, clock tree and hold buffers included | 0 of 117,728 instances | `make eco`, `runs/release_2_0.rst` |
| ECO layout against the frozen one | outline, pins, macro placement and power grid identical | identical | `make eco`; sign-off `edec_eco`, frozen |
| loop rate | 1000 decisions per 1000 cycles in each engine | 1000 | bench, workload |
| block rate | 560 M decisions/s with four engines | 560 M decisions/s peak; 3,889 decisions per 1000 cycles on the workload (eight 64x64 blocks), 97% of 4,000: the engines start one after another while the write bus fills their rings, and end at different times | bench, workload; specification, Throughput |
| size | about 33,000 cells, 3 to 5 engines | 33,249 logic cells, 34,942 in all, four engines | sign-off, size; `runs/sizing.rst` |
| engine and the rest | at most 7,500 cells per engine, 6,000 outside | 6,989 per engine, 6,994 outside (over) | `runs/sizing.rst` |
| outline | 4:1 strip at 52% starting utilization, die at most 2.44 mm2 | core 2,975.52 x 744.66 um (4.00:1), die 2.299 mm2, 53.7% at placement, 55.5% routed | sign-off, goals; `runs/runs.rst` |
| signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no wire above Metal5, supply pins on TopMetal1 | sign-off, routing |
| static IR drop | 3% per rail | 0.12% VDD, 0.09% VSS (fed over the block's TopMetal1 pins) | sign-off, ir |
| DRC and LVS | clean | 0 markers with the extra rules, LVS clean (SRAMs as the kit's black boxes) | sign-off, drc and lvs |
| coverage | 90% of lines and branches | 99.6% lines, 98.7% branches | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the survivor caught by the engine unit bench) | sign-off, mutants; `runs/mutants.rst` |
| power (workload, typical) | recorded | 39.7 mW, 11.9 mW of it clock | sign-off, power |

## What is closed and what is open

Closed: the full-size RTL with four engines, its specification and reference model, the self-checking top-level
bench (twelve runs, with the engine count taken from the design) and the unit benches (engine, merger, crossing), the
constraints of both modes, the layout flow from floorplan to GDS with placed clock and reset trunks that have a tap
for every column, the sign-off of the `edec` level and of the kit-update ECO level `edec_eco` built from its
database, and the hand-off views of both levels in both modes. The project's own checks pass: the scan flush through
all eight chains, the four-state check that no output is unknown after reset (RTL, synthesized and routed netlists,
so `scan_out` too), the floorplan and scan target check, the ECO's banned-cell count and comparison with the frozen
layout, the read-back of the hand-off views, and the failing runs of the crossing's assertions and of the crossing
bench. `signoff/pending` is empty. The outline is frozen in `flow/settings.tcl` at the core derived from the
four-engine scan netlist, and the locked limits bound it.

Open:

- Outside the engines the block takes 6,994 cells against the 6,000 aimed at in release 1.1, because the merger's
  landing buffers, the distributor's credits, the crossing's counters and status copies and the link stages grow
  with each engine; each engine meets its 7,500 (`runs/sizing.rst`). The bitmap cache (about 1,780 cells), the
  context table (about 1,085) and the unstuffer (about 1,120) stay above the figures aimed at for them.
- The synthesis estimate of the whole block misses 7.14 ns by 0.13 ns on a distributor path outside the loop; the
  layout meets the clock with the margins above.
- The mutant check of sign-off runs the top-level bench only, and one control mutant survives there (a bitmap read
  after a block's last decision, which changes neither output nor rate); the engine unit bench catches it
  (`runs/mutants.rst`).
- Status reads are answered from a copy on the register side, in two `reg_clk` cycles whatever `clk` does. While
  `clk` runs slower than `reg_clk`, rounds take longer and STATUS can report the copy as stale between them. After a
  register reset with `clk` stopped, the configuration stays whole only while `clk` restarts at least twice as fast
  as `reg_clk` (`doc/design_review.rst`, row 36).
- The ring port relies on the SRAM macro keeping its read data through writes and idle cycles, as the kit's model and
  the timing diagram of its data sheet show; an assertion in the RTL runs checks it.
- The context table, the packer, the merger, the bitmap cache and the crossing load through 163 small clock gates in
  all; the clock tree meets its skew and slew limits at sign-off, but gated branches are balanced only coarsely.
- The static IR drop is measured with the TopMetal1 pins as ideal sources, so it is the block's own share only; the
  integration notes give what is left for the chip.
- The hand-off views cover the functional and the shift mode. In both, `scan_en` and `test_mode` are constants and
  have no arcs, so no view times the change of `scan_en` between shift and capture, and the shift views' arc values
  are not compared with sign-off's shift-mode timing. The abstract leaves the supply pins clear of its TopMetal1
  obstruction, but a chip grid's connection through it has not been tried (`doc/integration.rst`).
- `m_axis_tready` enables the merger's grant without a register in between; sign-off times its port budget and it
  passes (+1.211 ns).

## Hand-off views

| views | make target | folder |
|---|---|---|
| GDS, LEF, netlist, SPEF (max, nominal, min RC) of `edec`, and for each mode its SDC and Liberty (functional: slow, typical, fast; scan shift: slow, fast) | `make handoff`, read back by `make handoff-check` | `build/handoff/` |
| the same of `edec_eco`, timed with the updated kit, read back | `make handoff-eco` | `build/handoff_eco/` |
| both sets after the release bars | `make release` | both |

Each timing view is written in a session of its own, with only its corner's Liberty and the SPEF of its RC corner.
`doc/integration.rst` says how the chip connects, clocks, constrains and tests the block, with figures from
`make integration-figures`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `edec_top` is the top |
| `tb/` | the top-level bench `edec_tb` and the benches of the merger and the crossing |
| `model/` | Python reference model and the case generator |
| `tests/` | bench cases (`tests/cases`, generated by `model/gen_cases.py`), engine unit bench, scan and four-state benches |
| `constraints/` | one SDC for each mode (`func`, `shift`) |
| `flow/` | layout stages in Tcl, settings by stage, GDS merge, hand-off views and integration figures |
| `eco/` | kit-update derivation, ECO and trial scripts, and their checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, scan flush, unknown outputs, view read-back, cell counts) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, sign-off excerpts and the layout pictures |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools (`tools/README.rst`) |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`), the flow platform files in `$FLOW_HOME`
(default `/opt/orfs/flow`), the tools listed in `tools/README.rst`, and the sign-off command `signoff`, which is the
project's sign-off. `build/` holds every result.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, the failing runs of the crossing's assertions and of the crossing bench, the merger, crossing and engine unit benches, synthesis, layout through placement, equivalence of the placed netlist, early sign-off of all three levels (the metal-only ECO level on the changed RTL's synthesized netlist), floorplan check, scan flush, four-state checks and the model's self-test |
| `make synth` | synthesis; cell counts per unit in `build/synth/units.txt` |
| `make layout-gds` | layout from floorplan to the routed database and GDS |
| `make eco` | the kit-update ECO on the routed database, its GDS, the banned-cell count and the comparison with the frozen layout |
| `make signoff` | everything above, the whole sign-off run of both levels, and the project's own checks (`SIGNOFF_OPTIONS=--record` records the figures) |
| `make release` | the release bars of both levels and the hand-off views of both, read back |
| `make integration-figures` | the figures of the integration notes, after `make signoff` |
| `make eco-trial` | the kit-update trial on the placed design |
| `make meco-synth` | the status clear's patches of `eco/` applied to copies under `build/meco` (`make meco-design`), and their synthesis with the frozen level's settings; `make lec-meco` proves it equal to the changed RTL |
| `make meco-bench`, `make meco-mutants` | sign-off's bench check, and its coverage and mutants, on the changed RTL and the patched bench |
| `make meco-assertions-fails` | the failing runs of the status clear's crossing assertions, on the patched bench |

CI runs `.ci/run`, which calls `make ci`. On a clean checkout of commit 30ac396 with an empty HOME it passed its 19
stages in 6 minutes; the commits after it change only records and documents.
