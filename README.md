# Zebrafinch-EDEC

Zebrafinch-EDEC is the bitplane wavelet entropy decoder of a scalable video decoder chip, in IHP SG13G2. It takes
compressed 64x64 code blocks from the stream front end on a 32-bit AXI4-Stream, decodes each block bitplane by
bitplane from its top bitplane down to a programmed truncation bitplane, and sends the magnitude and sign bits of
16-coefficient groups to the inverse wavelet transform on a second 32-bit AXI4-Stream. Three decode engines run side
by side, each with an MQ arithmetic decoder that makes one decision per cycle at 140 MHz and two 256x32 SRAMs (the
input ring and the significance and sign bitmaps). A register port on its own 25 MHz clock sets the truncation
bitplane and the nominal block size and reads status.

![Routed layout: west column, engines 0 and 1, centre column, engine 2; ring SRAMs on the north edge, bitmap SRAMs on the south edge](runs/edec_routed.png)

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 0b03b3a, which rebuilt both levels from the
repository and gave SIGNOFF PASS for `edec` (29 checks, `runs/signoff_excerpt.txt`) and for the kit-update ECO level
`edec_eco` (30 checks, `runs/signoff_eco_excerpt.txt`), with every figure within the record check's 2% of
`runs/signoff.csv`. The other figures come from the bench's workload run and the records named.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.14 ns (140 MHz), 0.2 ns uncertainty, 5% derates | setup slack +0.792 ns | sign-off, slack |
| hold, fast corner | 50 ps uncertainty | hold slack +0.088 ns | sign-off, slack |
| scan shift and register clock | 40 ns (25 MHz) | setup +1.522 ns, hold +0.088 ns (shift) | sign-off, slack |
| decision-loop slack at freeze | at least 0.3 ns at slow | +0.792 ns (the block's worst path lies in the context table) | sign-off, slack |
| loop with the kit update (trial) | not negative at slow | +1.113 ns, placement estimate | `runs/eco_trial.rst` |
| loop with the kit update (ECO) | not negative at slow | +0.663 ns (the ECO level's worst path) | ECO sign-off, slack |
| banned cells after the ECO | none, clock tree and hold buffers included | 0 of 146,585 instances | `make eco`, `runs/eco.rst` |
| ECO layout against the frozen one | outline, pins, macro placement and power grid identical | identical | `make eco`; ECO sign-off, frozen |
| loop rate | 1000 decisions per 1000 cycles in each engine | 1000 | bench, workload |
| block rate | 560 M decisions/s with four engines | 420 M decisions/s with three engines (2,643 decisions per 1000 cycles on the workload) | bench, `runs/sizing.rst` |
| size | about 33,000 cells, 3 to 5 engines | 45,060 logic cells, 48,811 in all, three engines | sign-off, size |
| outline | 4:1 strip at 52% starting utilization | core 3,061.44 x 767.34 um (3.99:1), 52.0% at floorplan, 54.7% routed | `runs/runs.rst` |
| signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no wire above Metal5, supply pins on TopMetal1 | sign-off, routing |
| static IR drop | 3% per rail | 0.17% VDD, 0.18% VSS (fed over the block's TopMetal1 pins) | sign-off, ir |
| DRC and LVS | clean | 0 markers, LVS clean (SRAMs as the kit's black boxes) | sign-off, drc and lvs |
| coverage | 90% of lines and branches | 99.3% lines, 98.4% branches | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off, mutants; `runs/mutants.rst` |
| power (workload, typical) | recorded | 55.3 mW, 16.0 mW of it clock | sign-off, power |

## What is closed and what is open

Closed: the full-size RTL with its specification and reference model, the self-checking bench (twelve runs), the
constraints of both modes, the layout flow from floorplan to GDS and hand-off views, the sign-off of the `edec`
level, and the kit-update ECO level `edec_eco` built from its database. Both levels give SIGNOFF PASS. The project's
own checks pass: the scan flush through all eight chains, the four-state check that no output is unknown after
reset, the floorplan and scan target check, and the ECO's banned-cell count and comparison with the frozen layout.
The outline is frozen in `flow/settings.tcl` at the core of the first full pass.

RTL freeze: the RTL is frozen at commit b1a3f41. A later RTL change needs a reason from a report, a review or a
failing test.

Open:

- The hand-off timing views and SPEF use the nominal extraction rules at every corner (`doc/integration.rst`).
- The block rate is 420 M decisions/s, short of the 560 M decisions/s that four engines would give, because the
  first synthesis showed an engine of about 13,000 cells against the plan's 6,500 and the engine count was set to
  come nearest 33,000 cells (`runs/sizing.rst`). Even so the block is 45,060 logic cells.
- Mutant 108 survives, because no test at the ports can see it (`runs/mutants.rst`).
- The static IR drop is measured with the TopMetal1 pins as ideal sources, so it is the block's own share only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `edec_top` is the top |
| `tb/` | the top-level bench `edec_tb` |
| `model/` | Python reference model and the case generator |
| `tests/` | bench cases (`tests/cases`, generated by `model/gen_cases.py`), engine unit bench, scan and four-state benches |
| `constraints/` | one SDC for each mode (`func`, `shift`) |
| `flow/` | layout stages in Tcl, settings by stage, GDS merge and hand-off views |
| `eco/` | kit-update derivation, ECO and trial scripts, and their checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, scan flush, unknown outputs, cell counts) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, sign-off excerpts and the layout pictures |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools (`tools/README.rst`) |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`), the flow platform files in `$FLOW_HOME`
(default `/opt/orfs/flow`), the tools listed in `tools/README.rst`, and the sign-off command `signoff`, which is the
project's sign-off. `build/` holds every result.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants, synthesis, layout through placement, equivalence of the placed netlist, early sign-off, floorplan check, scan flush, four-state check and the model's self-test |
| `make synth` | synthesis; cell counts per unit in `build/synth/units.txt` |
| `make layout-gds` | layout from floorplan to the routed database and GDS |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC in `build/handoff/` |
| `make eco` | the kit-update ECO on the routed database, its GDS, the banned-cell count and the comparison with the frozen layout |
| `make handoff-eco` | the hand-off views of the ECO database in `build/handoff_eco/`, timed with the updated kit |
| `make signoff` | everything above, the whole sign-off run of both levels, and the project's own checks |
| `make eco-trial` | the kit-update trial on the placed design |

CI runs `.ci/run`, which calls `make ci`.
