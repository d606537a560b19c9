# Zebrafinch-EDEC

Zebrafinch-EDEC is the bitplane wavelet entropy decoder of a scalable video decoder chip, in IHP SG13G2. It takes
compressed 64x64 code blocks from the stream front end on a 32-bit AXI4-Stream, decodes each block bitplane by
bitplane from its top bitplane down to a programmed truncation bitplane, and sends the magnitude and sign bits of
16-coefficient groups to the inverse wavelet transform on a second 32-bit AXI4-Stream. Four decode engines run side by
side, each with an MQ arithmetic decoder that makes one decision per cycle and two 256x32 SRAMs (the input ring and
the significance and sign bitmaps). The chip's product runs the core clock at 140 MHz (560 M decisions/s in all), and
its faster product, on the same silicon sorted at test, at 160 MHz (640 M decisions/s). A register port on its own 25
MHz clock sets the truncation bitplane and the nominal block size and reads status. The layout carries a pool of spare
cells, and a metal-only ECO builds from them a register write that clears the stream-error flag and count, the
revision that the chip takes.

![Routed layout: west column, engines 0 and 1, centre column, engines 2 and 3; ring SRAMs on the north edge, bitmap SRAMs on the south edge](runs/edec_routed.png)

## Releases

Releases are named by their commit, and the repository holds no tags.

- **Release 3.0** adds the 160 MHz speed grade. The database that the chip takes, `edec_meco`'s, also signs off with
  the core clock at 6.25 ns at a fourth level, `edec_g160`, which signs off exactly the files of `edec_meco`. The
  context table now holds each context's whole probability row, the merger has a skid register behind its output,
  the distributor registers its stream-error detection, the spare pool gains clusters among the status registers,
  and synthesis, the layout and both ECOs close at 6.25 ns in release 2.1's outline, pins and SRAM places. Release
  3.0 is commit db75f9b, which adds records, figures and the CI bench checks' job count to commit 0085f5b. Its
  figures come from clean checkouts of commit 0085f5b with an empty HOME: `make signoff SIGNOFF_OPTIONS=--record` gave
  SIGNOFF PASS at `edec` (29 checks) and `edec_eco` (30), and the same make targets and sign-off commands for the last
  two levels, run side by side in two more checkouts so that the record finished sooner, gave SIGNOFF PASS at `edec_meco` (30) and
  `edec_g160` (30), with every project check passing (`runs/release_3_0.rst`, `runs/signoff.csv`). The figures equal
  those of the first record of the same files (commit b9db4ec, with `edec_g160` rerun at commit 3c74666 once its
  power workload ran at its own clock). `make release` on a clean checkout of commit 0085f5b passed the release bars
  of the four levels (SIGNOFF PASS with 30, 31, 31 and 31 checks) and read back the hand-off views of the three
  databases.
- **Release 2.1** is commit c081c9b, with the spare pool and the metal-only ECO level `edec_meco`, signed off at
  `edec`, `edec_eco` and `edec_meco` from the recorded run of commit 99df7d5 (`runs/release_2_1.rst`). It builds from
  its own commit; `signoff lock` there now fails only on `signoff/edec_g160.limits.toml`, the grade's locked limits,
  which that commit predates.
- **Release 2.0** is commit be2d925, with four engines and eight SRAMs and no spare pool, signed off at `edec` and
  `edec_eco` from the recorded run of commit 30ac396 (`runs/release_2_0.rst`). A clean checkout of it still
  synthesizes to the same netlist byte for byte; `signoff lock` there fails on the later levels' locked limits.
- **Release 1.1** is commit 67f8050, with three engines, signed off at both levels from the recorded run of commit
  075702b (`runs/release_1_1.rst`).
- **Release 1.0** is commit de81d8e, with three engines and about twice the cells of release 1.1, signed off at both
  levels (`runs/release.rst`).

## Targets and results

Release 3.0, from the recorded runs of commit 0085f5b (`runs/signoff_excerpt.txt`, `runs/signoff_eco_excerpt.txt`,
`runs/signoff_meco_excerpt.txt`, `runs/signoff_g160_excerpt.txt`), whose figures equal those of the first record
(commits b9db4ec and 3c74666). Slack is at slow for setup and at fast for hold; "/" separates `edec`, `edec_eco` and
`edec_meco` at 7.14 ns, and the grade's figure at 6.25 ns follows where it differs.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.14 ns (140 MHz), 0.2 ns uncertainty, 5% derates | setup slack +1.070 / +0.939 / +0.939 ns (functional), +3.383 / +3.305 / +3.305 ns (shift) | sign-off, slack |
| 160 MHz speed grade, on `edec_meco`'s files | 6.25 ns with the kit update, crossings and asynchronous inputs within 6.0 ns | setup slack +0.049 ns (functional), +3.305 ns (shift), hold +0.073 ns at `edec_g160` | sign-off `edec_g160`, slack |
| hold, fast corner | 50 ps uncertainty | hold slack +0.075 / +0.077 / +0.073 ns (both modes) | sign-off, slack |
| scan shift and register clock | 40 ns (25 MHz), asynchronous inputs within 7 ns (6 ns for the grade) | met at every level (shift setup above); the shift constraints bound crossings at 6.0 ns for both products | sign-off, slack |
| decision-loop slack | within about 5% of the period at placement at 6.25 ns, with the kit-update trial; not negative at sign-off | +0.828 ns at placement and +0.660 ns in the kit-update trial, at 6.25 ns; at sign-off, any path from or into the context table's current row +1.070 / +0.939 / +0.939 ns at 7.14 ns and +0.049 ns at `edec_g160` | `runs/speed_grade.rst`, `doc/integration_figures.rst` |
| `scan_en` between shift and capture | timed to every scan-enable pin | 10,030 pins (10,034 at `edec_meco`); setup at slow +15.193 / +14.823 / +14.823 ns, hold at fast +0.003 / +0.002 / +0.002 ns (the release run) | `make scan-enable-timing` |
| spare cells | about 1 to 2% of the cells; spares of the likely fixes' kinds within about 150 um of the status registers | 723 logic spares (1.60%) in 37 clusters, 37 diodes, 233 tie cells; every status register within 136 um of a spare of each of 9 kinds, every register within 298 um of a cluster | floorplan check; `doc/specification.rst`, Spare cells |
| banned cells after the ECOs | none | 0 at `edec_eco` and at `edec_meco` | `make eco`, `make meco` |
| ECO layouts against their start | outline, pins, macro placement and power grid identical | identical at both ECO levels | `make eco`, `make meco`; sign-off, frozen |
| metal-only ECO | no cell added, removed, resized or moved; new paths meet 6.25 ns | 0, 0, 0, 0 of 117,105; 44 spares used, 122 nets rerouted; new paths +0.881 ns setup at slow, +0.155 ns hold at fast at 6.25 ns (the ECO's extraction) | sign-off `edec_meco`, goals; `runs/meco.rst` |
| loop rate | 1000 decisions per 1000 cycles in each engine | 1000 at every level | bench, workload |
| block rate | 560 M decisions/s at 140 MHz, 640 M at 160 MHz, with four engines | peak as specified; 3,889 decisions per 1000 cycles on the workload (eight 64x64 blocks), as in release 2.1, since the engines start one after another while the write bus fills their rings and the changes alter no cycle with `m_axis_tready` high | bench, workload; specification, Throughput |
| size | about 33,000 cells, 3 to 5 engines | 36,809 logic cells, 38,879 in all, four engines (over: the context rows add 1,800 flip-flops) | sign-off, size; `runs/sizing.rst` |
| engine and the rest | at most 7,500 cells per engine, 6,000 outside | 7,916 per engine, 7,223 outside (both over) | `runs/sizing.rst` |
| outline | 4:1 strip at 52% starting utilization, die at most 2.44 mm2 | core 2,975.52 x 744.66 um (4.00:1), die 2.299 mm2, as in release 2.1; 60.8% at placement, 62.9% routed | sign-off, goals; `runs/runs.rst` |
| signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no wire above Metal5, supply pins on TopMetal1 | sign-off, routing |
| static IR drop | 3% per rail | 0.14% / 0.14% / 0.14%, 0.16% at 160 MHz (fed over the block's TopMetal1 pins) | sign-off, ir |
| DRC and LVS | clean | 0 markers with the extra rules, LVS clean (SRAMs as the kit's black boxes), at each level | sign-off, drc and lvs |
| coverage | 90% of lines and branches | 99.6% lines, 98.7% / 98.7% / 98.9% branches, 98.9% at `edec_g160` | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 at each level (the survivor caught by the engine unit bench) | sign-off, mutants; `runs/mutants.rst` |
| power (workload, typical) | recorded | 41.7 / 42.2 / 42.2 mW at 140 MHz, 12.5 mW of it clock at `edec`; 48.1 mW at 160 MHz (`edec_g160`) | sign-off, power |

## What is closed and what is open

Closed: the full-size RTL with four engines, its specification and reference model, the self-checking top-level
bench (twelve runs, with the engine count taken from the design) and the unit benches (engine, merger, crossing), the
constraints of both modes for the 140 MHz product and of the 160 MHz speed grade, the layout flow from floorplan to
GDS that closes at 6.25 ns with placed clock and reset trunks and a pool of spare cells placed by query, the sign-off
of the `edec` level, of the kit-update ECO level `edec_eco`, of the metal-only ECO level `edec_meco` and of the speed
grade `edec_g160` on `edec_meco`'s files, and the hand-off views of the three databases in both modes, with the
grade's constraints and timing views beside the product's. The status clear of `edec_meco` lives as patches in `eco/`
(RTL and bench) with its cases in `tests/cases`. The specification of the speed grade was reviewed by a reviewer who
had no part in it (`doc/design_review.rst`, rows 60 to 73). The project's own checks pass: the scan flush through all
eight chains (at `edec_meco` with the four new flip-flops in them), the four-state check that no output is unknown
after reset (RTL, synthesized, routed and metal-only ECO netlists), the floorplan and scan target check with the
pool's count, mix, spread and its 150 um rule for the status registers, the pool's check at the routed and ECO
databases, the ECOs' banned-cell counts and comparisons with their start, the read-back of the hand-off views, the
timing of `scan_en` between shift and capture, the proof that the arithmetic decoder's seed-1 mutant changes nothing,
and the failing runs of the crossing's assertions, of the crossing and merger benches and of the clear's runs.
`signoff/pending` is empty. The outline is frozen in `flow/settings.tcl`, and the locked limits bound it.

Open:

- The block takes 38,879 cells after synthesis against about 33,000 cells, and each engine 7,916 against 7,500, the
  rest 7,223 against 6,000: the context rows that take the probability table off the 6.25 ns loop add 1,800
  flip-flops (`runs/sizing.rst`). The bitmap cache, the context table and the unstuffer stay above the figures aimed
  at for them.
- The synthesis estimate at 6.25 ns misses by 0.36 ns on `m_axis_tready` into the output register; the layouts meet
  the clock with the margins above. `edec_g160` keeps +0.049 ns on the loop from the current row into the bitmap
  cache's current word, an endpoint for which the first draft of the specification proposed a change that was not made.
- The mutant check of sign-off runs the top-level bench only, and one control mutant survives there at each level (a
  bitmap read after a block's last decision, which changes neither output nor rate); the engine unit bench catches it.
  Of the seed-1 draw's three control survivors, the new starved case catches the sequencer's, and the bitmap cache's
  (argued) and the arithmetic decoder's (proved by `make mqdec-proof`) change no signal (`runs/mutants.rst`).
- The new context table was compared formally with release 2.0's for 10 cycles from reset only; the unbounded proof
  did not finish, so the bench and the table's assertions check it.
- The patched bench makes synchronizers late by running `clk` in bursts, since no synchronizer resolves late in
  simulation, and checks a `clk` slower than `reg_clk` at 100 ns only.
- Status reads are answered from a copy on the register side, in two `reg_clk` cycles whatever `clk` does. After a
  register reset with `clk` stopped, the configuration stays whole only while `clk` restarts at least twice as fast
  as `reg_clk` (`doc/design_review.rst`, row 36).
- The ring port relies on the SRAM macro keeping its read data through writes and idle cycles, as the kit's model and
  the timing diagram of its data sheet show; an assertion in the RTL runs checks it.
- The block loads through 164 small clock gates; the clock tree meets its skew and slew limits at sign-off, but gated
  branches are balanced only coarsely, and the SRAM clocks one buffer up raise the reported skew to 0.37 ns.
- `scan_en` keeps only 2 to 3 ps of hold at fast between shift and capture (+0.003 / +0.002 / +0.002 ns in the release
  run), at a register of the configuration synchronizer that its port net reaches before its buffer tree.
  The shift views' arc values are not compared with sign-off's shift-mode timing, and a chip grid's connection
  through the abstract's TopMetal1 obstruction has not been tried (`doc/integration.rst`).
- The record of commit 0085f5b signed off `edec_meco` and `edec_g160` in two checkouts of their own, with the make
  targets and sign-off commands of `make signoff`, since one `make signoff` run took 215 minutes for the first two
  levels on the shared machine; the first record, whose figures are the same, ran three levels in one `make signoff`.
  The release bars leave out the kit's extra rule decks at this size, which the recorded runs ran.
- CI took 23 minutes 10 seconds on an idle machine in the latest run, over the 20 minutes aimed at; most of it is the
  simulator's single-core builds of the whole design.
- The static IR drop is measured with the TopMetal1 pins as ideal sources, so it is the block's own share only.
- The shift constraints bound crossings at 6.0 ns for both products, so that one shift SDC serves both; the 140 MHz
  levels' own limit is 7.0 ns.

## Hand-off views

| views | make target | folder |
|---|---|---|
| GDS, LEF, netlist, SPEF (max, nominal, min RC) of `edec`; the functional SDC and Liberty (slow, typical, fast) of the 140 MHz product and of the 160 MHz grade (`edec_top_g160.sdc`, `edec_top_g160_*.lib`); shift SDC and Liberty (slow, fast) | `make handoff`, read back by `make handoff-check` | `build/handoff/` |
| the same of `edec_eco`, timed with the updated kit, read back | `make handoff-eco` | `build/handoff_eco/` |
| the same of `edec_meco`, timed with the updated kit, read back; the chip takes these, and the 160 MHz product its grade's SDC and Liberty | `make handoff-meco` | `build/handoff_meco/` |
| the three sets after the release bars of the four levels, and the `scan_en` timing | `make release` | all three |

Each timing view is written in a session of its own, with only its corner's Liberty and the SPEF of its RC corner.
`doc/integration.rst` says how the chip connects, clocks, constrains and tests the block and how it takes the grade's
constraints, with figures from `make integration-figures`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `edec_top` is the top |
| `tb/` | the top-level bench `edec_tb` and the benches of the merger and the crossing |
| `model/` | Python reference model and the case generator |
| `tests/` | bench cases (`tests/cases`, generated by `model/gen_cases.py`), engine unit bench, scan and four-state benches |
| `constraints/` | one SDC for each mode (`func`, `shift`), the 160 MHz grade's functional SDC, which reads the product's, and the `scan_en` timing's |
| `flow/` | layout stages in Tcl, settings by stage, GDS merge, hand-off views and integration figures |
| `eco/` | kit-update derivation, ECO and trial scripts, the metal-only ECO and its RTL and bench patches, and their checks |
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
| `make ci` | the test command: bench with coverage and mutants, the bench of the metal-only ECO level on the changed RTL and the patched bench, the failing runs of the crossing's assertions (the clear's too), of the patched bench's clear runs and of the crossing bench, the proof of mutant 102 and its failing form, the merger, crossing and engine unit benches, synthesis, layout through placement with the spare pool, equivalence of the placed netlist, early sign-off of all four levels (the metal-only ECO level and the speed grade on the changed RTL's synthesized netlist), the failing runs of the merger bench, floorplan check, scan flush, four-state checks and the model's self-test |
| `make synth` | synthesis; cell counts per unit in `build/synth/units.txt` |
| `make layout-gds` | layout from floorplan to the routed database and GDS |
| `make eco` | the kit-update ECO on the routed database, its GDS, the banned-cell count and the comparison with the frozen layout |
| `make meco` | the metal-only ECO on the kit-update database, its GDS, the banned-cell count and the comparisons with its start |
| `make signoff` | everything above, the whole sign-off run of the four levels, and the project's own checks (`SIGNOFF_OPTIONS=--record` records the figures) |
| `make release` | the release bars of the four levels, the hand-off views of each database, read back, and the `scan_en` timing |
| `make scan-enable-timing` | the timing of `scan_en` from its port to every scan-enable and clock-gate test-enable pin against the shift clock, at slow and fast (`make scan-enable-timing-fails` shows it fail) |
| `make early-g160` | sign-off's early check of the speed grade on the changed RTL's synthesized netlist |
| `make integration-figures` | the figures of the integration notes, after `make signoff` |
| `make eco-trial` | the kit-update trial on the placed design |
| `make meco-synth` | the status clear's patches of `eco/` applied to copies under `build/meco` (`make meco-design`), and their synthesis with the frozen level's settings; `make lec-meco` proves it equal to the changed RTL |
| `make meco-bench`, `make meco-mutants` | sign-off's bench check, and its coverage and mutants, on the changed RTL and the patched bench |
| `make meco-assertions-fails` | the failing runs of the status clear's crossing assertions, on the patched bench |
| `make meco-clear-fails` | the patched bench's clear runs with a register reset at the capture, late synchronizers, a slow `clk` and ERR_COUNT saturated, each failing once on a faulty copy of the changed RTL |
| `make mqdec-proof`, `make mqdec-proof-fails` | the proof that mutant 102 of the seed-1 draw changes nothing in the arithmetic decoder, and the same proof failing on a change that the bench catches |

CI runs `.ci/run`, which calls `make ci`. On a clean checkout of commit 98255a6 with an empty HOME it passed its 27
stages in 23 minutes 10 seconds on an otherwise idle machine, over the 20 minutes aimed at. The simulator's builds of
the whole design, on one core each, take most of it; the bench stage, whose checks now run eight at a time, took 4.4
minutes against 7.4 at four. On commit b9db4ec, earlier, the same stages had passed in 14 minutes 43
seconds while two sign-off runs shared the machine; today the same sign-off steps ran slower too (the first record's
DRC of `edec` finished 32 minutes into its run, this record's 119). On commit 0085f5b, with the checks at four, CI
passed in 26 minutes 46 seconds while the release run and two sign-off runs shared the machine. The commits after
98255a6 change only the records and the README.
