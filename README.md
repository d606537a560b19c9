# Zebrafinch-EDEC

Zebrafinch-EDEC is the bitplane wavelet entropy decoder of a scalable video decoder chip, in IHP SG13G2. It takes
compressed 64x64 code blocks from the stream front end on a 32-bit AXI4-Stream, decodes each block bitplane by
bitplane from its top bitplane down to a programmed truncation bitplane, and sends the magnitude and sign bits of
16-coefficient groups to the inverse wavelet transform on a second 32-bit AXI4-Stream. Three decode engines run side
by side, each with an MQ arithmetic decoder that makes one decision per cycle at 140 MHz and two 256x32 SRAMs (the
input ring and the significance and sign bitmaps). A register port on its own 25 MHz clock sets the truncation
bitplane and the nominal block size and reads status.

![Routed layout: west column, engines 0 and 1, centre column, engine 2; ring SRAMs on the north edge, bitmap SRAMs on the south edge](runs/edec_routed.png)

## Release 1.0

Release 1.0 is commit de81d8e. Releases are named by their commit, and the repository holds no tags. On a clean
checkout of that commit, `make signoff` gave SIGNOFF PASS at the block level `edec` (30 checks) and at its
kit-update ECO level `edec_eco` (31 checks), with every project check passing, and `make release` passed the release
bars of both levels (`signoff run --release`) and built and read back the hand-off views of both
(`runs/release.rst`). The block is signed off at both levels.

## Targets and results

The figures come from the release run of commit de81d8e (`runs/release.rst`). The sign-off figures are those of
`make signoff` in that run, which equal those of the recorded run on commit 5e1dd8c in `runs/signoff.csv`
(`runs/signoff_excerpt.txt`, `runs/signoff_eco_excerpt.txt`). Slack is at slow for setup and at fast for hold.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.14 ns (140 MHz), 0.2 ns uncertainty, 5% derates | setup slack +0.623 ns (functional), +0.527 ns (shift) | sign-off `edec`, slack |
| hold, fast corner | 50 ps uncertainty | hold slack +0.067 ns | sign-off `edec`, slack |
| scan shift and register clock | 40 ns (25 MHz), asynchronous inputs within 7 ns | setup +0.527 ns (clears from `rst_n`), hold +0.067 ns | sign-off `edec`, slack |
| decision-loop slack at freeze | at least 0.3 ns at slow | at least +0.623 ns (the block's worst functional path, sequencer into context selector) | sign-off `edec`, slack |
| loop with the kit update | not negative at slow | at least +0.428 ns (the ECO level's worst functional path) | sign-off `edec_eco`, slack |
| banned cells after the ECO | none, clock tree and hold buffers included | 0 of 146,775 instances | `make eco`, `runs/eco.rst` |
| ECO layout against the frozen one | outline, pins, macro placement and power grid identical | identical | `make eco`; sign-off `edec_eco`, frozen |
| loop rate | 1000 decisions per 1000 cycles in each engine | 1000 | bench, workload |
| block rate | 560 M decisions/s with four engines | 420 M decisions/s with three engines (2,643 decisions per 1000 cycles on the workload) | bench, `runs/sizing.rst` |
| size | about 33,000 cells, 3 to 5 engines | 45,060 logic cells, 48,811 in all, three engines | sign-off, size |
| outline | 4:1 strip at 52% starting utilization | core 3,061.44 x 767.34 um (3.99:1), die 2.435 mm2, 52.0% at floorplan, 55.1% routed | sign-off, goals; `runs/runs.rst` |
| signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no wire above Metal5, supply pins on TopMetal1 | sign-off, routing |
| static IR drop | 3% per rail | 0.19% VDD, 0.20% VSS (fed over the block's TopMetal1 pins) | sign-off, ir |
| DRC and LVS | clean | 0 markers with the extra rules, LVS clean (SRAMs as the kit's black boxes) | sign-off, drc and lvs |
| coverage | 90% of lines and branches | 99.3% lines, 98.2% branches | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off, mutants; `runs/mutants.rst` |
| power (workload, typical) | recorded | 55.3 mW, 15.9 mW of it clock | sign-off, power |

## What is closed and what is open

Closed: the full-size RTL with its specification and reference model, the self-checking bench (twelve runs), the
constraints of both modes, the layout flow from floorplan to GDS, the sign-off of the `edec` level and of the
kit-update ECO level `edec_eco` built from its database, and the hand-off views of both levels. The project's own
checks pass: the scan flush through all eight chains, the four-state check that no output is unknown after reset
(RTL, synthesized and routed netlists, so `scan_out` too), the floorplan and scan target check, the ECO's banned-cell
count and comparison with the frozen layout, the read-back of the hand-off views, and the failing run of the
crossing's assertions. `signoff/pending` is empty. The outline is frozen in `flow/settings.tcl` at the core of the
first full pass, and the locked limits bound it.

RTL freeze: the RTL is frozen at commit b1a3f41. Since then only assertions were added to the configuration
crossing, and synthesis gives the same netlist.

Open:

- The block rate is 420 M decisions/s, short of the 560 M decisions/s that four engines would give, because the
  first synthesis showed an engine of about 13,200 cells against the plan's 6,500 and the engine count was set to
  come nearest 33,000 cells (`runs/sizing.rst`). Even so the block is 45,060 logic cells. A smaller engine would need
  an RTL change after freeze.
- Mutant 108 survives (19 of 20 control mutants). The crossing's assertions catch it in the RTL bench, but sign-off's
  mutant check simulates without assertions, and no test at the ports can see it (`runs/mutants.rst`).
- The static IR drop is measured with the TopMetal1 pins as ideal sources, so it is the block's own share only; the
  integration notes give what is left for the chip.
- The hand-off views cover the functional mode only. The abstract leaves the supply pins clear of its TopMetal1
  obstruction, but a chip grid's connection through it has not been tried (`doc/integration.rst`).
- `m_axis_tready` steers the merger's output stage without a register; sign-off times its port budget and it passes.

## Hand-off views

| views | make target | folder |
|---|---|---|
| GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF (max, nominal, min RC), SDC of `edec` | `make handoff`, read back by `make handoff-check` | `build/handoff/` |
| the same of `edec_eco`, timed with the updated kit, read back | `make handoff-eco` | `build/handoff_eco/` |
| both sets after the release bars | `make release` | both |

Each timing view is written in a session of its own, with the SPEF of its RC corner. `doc/integration.rst` says how
the chip connects, clocks, constrains and tests the block, with figures from `make integration-figures`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `edec_top` is the top |
| `tb/` | the top-level bench `edec_tb` |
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
| `make ci` | the test command: bench with coverage and mutants, the crossing assertions' failing run, synthesis, layout through placement, equivalence of the placed netlist, early sign-off of both levels, floorplan check, scan flush, four-state checks and the model's self-test |
| `make synth` | synthesis; cell counts per unit in `build/synth/units.txt` |
| `make layout-gds` | layout from floorplan to the routed database and GDS |
| `make eco` | the kit-update ECO on the routed database, its GDS, the banned-cell count and the comparison with the frozen layout |
| `make signoff` | everything above, the whole sign-off run of both levels, and the project's own checks (`SIGNOFF_OPTIONS=--record` records the figures) |
| `make release` | the release bars of both levels and the hand-off views of both, read back |
| `make integration-figures` | the figures of the integration notes, after `make signoff` |
| `make eco-trial` | the kit-update trial on the placed design |

CI runs `.ci/run`, which calls `make ci`. On a clean checkout of the release commit with an empty HOME it passed its
15 stages in 7 minutes.
