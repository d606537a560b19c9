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

- **Release 3.1** mends the configuration crossing. Its handshake is reset only while both resets are applied, so a
  reset of either side, of any length and at any phase of a round, leaves the register side and the core in step; in
  release 3.0 a core reset of one to five `clk` cycles shortly after a round end put them one phase apart, and a
  register reset with `clk` stopped and restarted slower than twice `reg_clk` could too (`runs/handshake_reset.rst`).
  The mend went into a new run of every level from synthesis on, so `edec`, `edec_eco`, `edec_meco` and `edec_g160`
  all carry it; no ECO script or patch was left unused, since the metal-only ECO's script and its RTL and bench
  patches were brought to the mended RTL and ran in the record. Release 3.1 is commit 6af473b, which adds records and documents to
  commit 25aba8e. Its figures come from clean checkouts of commit 25aba8e with an empty HOME, one for each level, each
  running the make targets and sign-off command that `make signoff` runs for its level with `--record`: SIGNOFF PASS
  at `edec` (28 checks), `edec_eco` (29), `edec_meco` (29) and `edec_g160` (29), with every project check passing
  (`runs/release_3_1.rst`, `runs/signoff.csv`). The checkouts lay away from the locked limits, so the lock check had
  nothing to compare there (N/A); `signoff run --only lock` of each level and `signoff lock` on a checkout of the
  same commit beside the locked limits passed. Netlists and DEFs were byte for byte equal in the four checkouts.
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
  databases. Its crossing goes out of step after a short core reset, which release 3.1 mends.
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

Release 3.1, from the recorded runs of commit 25aba8e (`runs/signoff_3_1_excerpt.txt`,
`runs/signoff_3_1_eco_excerpt.txt`, `runs/signoff_3_1_meco_excerpt.txt`, `runs/signoff_3_1_g160_excerpt.txt`) and the
integration figures and `scan_en` view made from them (`runs/release_3_1.rst`). Slack is at slow for setup and at fast
for hold; "/" separates `edec`, `edec_eco` and `edec_meco` at 7.14 ns, and the grade's figure at 6.25 ns follows where
it differs.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.14 ns (140 MHz), 0.2 ns uncertainty, 5% derates | setup slack +1.137 / +1.108 / +1.108 ns (functional), +3.325 / +3.237 / +3.237 ns (shift) | sign-off, slack |
| 160 MHz speed grade, on `edec_meco`'s files | 6.25 ns with the kit update, crossings and asynchronous inputs within 6.0 ns | setup slack +0.218 ns (functional), +3.237 ns (shift), hold +0.075 ns at `edec_g160` | sign-off `edec_g160`, slack |
| hold, fast corner | 50 ps uncertainty | hold slack +0.077 / +0.075 / +0.075 ns (both modes) | sign-off, slack |
| scan shift and register clock | 40 ns (25 MHz), asynchronous inputs within 7 ns (6 ns for the grade) | met at every level (shift setup above); the shift constraints bound crossings at 6.0 ns for both products | sign-off, slack |
| crossing | a reset of either side, of any length, at any phase, leaves the rounds in step | 1,800 short resets after a round end at 140, 160, 50 and 10 MHz and with `clk` stopped, 238 core and 238 register resets around every edge of a round, 120 register resets with a capture pending; release 3.0's RTL fails the same bench | `make crossing-bench`, `make crossing-bench-fails`; `runs/handshake_reset.rst` |
| decision-loop slack | within about 5% of the period at placement at 6.25 ns, with the kit-update trial; not negative at sign-off | +0.828 ns at placement and +0.660 ns in the kit-update trial at 6.25 ns (release 3.0's RTL, `runs/speed_grade.rst`); at sign-off +1.226 / +1.108 / +1.108 ns at 7.14 ns and +0.218 ns at `edec_g160`, the grade's worst path | `doc/integration_figures.rst` |
| `scan_en` between shift and capture | timed to every scan-enable pin | 10,029 pins at `edec`; setup at slow +14.847 ns, hold at fast +0.055 ns | `make scan-enable-timing` |
| spare cells | about 1 to 2% of the cells; spares of the likely fixes' kinds within about 150 um of the status registers | 738 logic spares (1.64%) in 38 clusters, 38 diodes, 238 tie cells; every status register within 132 um of a spare of each of 9 kinds, every register within 320 um of a cluster | floorplan check; `doc/specification.rst`, Spare cells |
| banned cells after the ECOs | none | 0 at `edec_eco` and at `edec_meco` | `make eco`, `make meco` |
| ECO layouts against their start | outline, pins, macro placement and power grid identical | identical at both ECO levels | `make eco`, `make meco`; sign-off, frozen |
| metal-only ECO | no cell added, removed, resized or moved; new paths meet 6.25 ns | 0, 0, 0, 0 of 116,819; 44 spares used, 116 nets rerouted; new paths +0.834 ns setup at slow, +0.168 ns hold at fast (the ECO's own timing) | sign-off `edec_meco`, goals; `runs/release_3_1.rst` |
| loop rate | 1000 decisions per 1000 cycles in each engine | 1000 at every level | bench, workload |
| block rate | 560 M decisions/s at 140 MHz, 640 M at 160 MHz, with four engines | peak as specified; 3,889 decisions per 1000 cycles on the workload (eight 64x64 blocks), since the engines start one after another while the write bus fills their rings | bench, workload; specification, Throughput |
| size | about 33,000 cells, 3 to 5 engines | 37,129 logic cells, 38,680 in all, four engines (over: the context rows add 1,800 flip-flops) | sign-off, size; `runs/sizing.rst` |
| engine and the rest | at most 7,500 cells per engine, 6,000 outside | 7,864 per engine, 7,232 outside (both over) | `runs/sizing.rst` |
| outline | 4:1 strip at 52% starting utilization, die at most 2.44 mm2 | core 2,975.52 x 744.66 um (4.00:1), die 2.299 mm2, as in release 2.1; 60.7% at placement, 63.1% routed | sign-off, goals; floorplan check |
| signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no wire above Metal5, supply pins on TopMetal1 | sign-off, routing |
| static IR drop | 3% per rail | 0.20% / 0.21% / 0.21%, 0.24% at 160 MHz (fed over the block's TopMetal1 pins) | sign-off, ir |
| DRC and LVS | clean | 0 markers with the extra rules, LVS clean (SRAMs as the kit's black boxes), at each level | sign-off, drc and lvs |
| coverage | 90% of lines and branches | 99.6% lines, 98.7% / 98.7% / 98.9% branches, 98.9% at `edec_g160` | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 at each level (the survivor caught by the engine unit bench) | sign-off, mutants; `runs/mutants.rst` |
| power (workload, typical) | recorded | 41.5 / 42.0 / 42.0 mW at 140 MHz, 12.3 mW of it clock at `edec`; 47.9 mW at 160 MHz (`edec_g160`) | sign-off, power |

## What is closed and what is open

Closed: the full-size RTL with four engines, its specification and reference model, the self-checking top-level
bench (twelve runs, with the engine count taken from the design) and the unit benches (engine, merger, crossing), the
constraints of both modes for the 140 MHz product and of the 160 MHz speed grade, the layout flow from floorplan to
GDS that closes at 6.25 ns with placed clock and reset trunks and a pool of spare cells placed by query, the sign-off
of the `edec` level, of the kit-update ECO level `edec_eco`, of the metal-only ECO level `edec_meco` and of the speed
grade `edec_g160` on `edec_meco`'s files, and the hand-off views of the three databases in both modes, with the
grade's constraints and timing views beside the product's, and the crossing's handshake reset of release 3.1, so that a
reset of either side, of any length and at any phase of a round, leaves the rounds in step. The status clear of `edec_meco` lives as patches in `eco/`
(RTL and bench) with its cases in `tests/cases`. The specification of the speed grade was reviewed by a reviewer who
had no part in it (`doc/design_review.rst`, rows 60 to 73). The project's own checks pass: the scan flush through all
eight chains (at `edec_meco` with the four new flip-flops in them), the four-state check that no output is unknown
after reset (RTL, synthesized, routed and metal-only ECO netlists), the floorplan and scan target check with the
pool's count, mix, spread and its 150 um rule for the status registers, the pool's check at the routed and ECO
databases, the ECOs' banned-cell counts and comparisons with their start, the read-back of the hand-off views (release
3.0's run), the timing of `scan_en` between shift and capture, the proof that the arithmetic decoder's seed-1 mutant changes nothing,
and the failing runs of the crossing's assertions, of the crossing and merger benches and of the clear's runs.
`signoff/pending` is empty. The outline is frozen in `flow/settings.tcl`, and the locked limits bound it.

Open:

- The block takes 38,680 cells after synthesis against about 33,000 cells, and each engine 7,864 against 7,500, the
  rest 7,232 against 6,000: the context rows that take the probability table off the 6.25 ns loop add 1,800
  flip-flops (`runs/sizing.rst`). The bitmap cache, the context table and the unstuffer stay above the figures aimed
  at for them.
- The synthesis estimate at 6.25 ns misses by 0.65 ns, on a distributor path into its word count; the layouts meet
  the clock with the margins above. `edec_g160` keeps +0.218 ns on the decision loop into the context table's current
  row.
- The mutant check of sign-off runs the top-level bench only, and one control mutant survives there at each level (a
  bitmap read after a block's last decision, which changes neither output nor rate); the engine unit bench catches it.
  Of the seed-1 draw's three control survivors, the new starved case catches the sequencer's, and the bitmap cache's
  (argued) and the arithmetic decoder's (proved by `make mqdec-proof`) change no signal (`runs/mutants.rst`).
- The new context table was compared formally with release 2.0's for 10 cycles from reset only; the unbounded proof
  did not finish, so the bench and the table's assertions check it.
- The patched bench makes synchronizers late by running `clk` in bursts, since no synchronizer resolves late in
  simulation, and checks a `clk` slower than `reg_clk` at 100 ns only.
- The crossing's handshake is reset only while both resets are active, so the chip must apply both together once
  after power-up and after a scan test (`doc/integration.rst`, Resets); a handshake that never had its reset starts in
  an unknown state. The crossing bench tries short resets after a round end at four `clk` rates and one stopped-clock
  case, and resets around every edge of a round at 140 MHz; it cannot show metastability, which the specification
  argues for the handshake reset's release.
- `flow/settings.tcl` still lists `u_cfg_sync/launch_*` among the status registers that the spare pool serves, a
  pattern that matches no register since the launch register's hold flip-flop went; it was left so that the layout
  flow did not change.
- The ring port relies on the SRAM macro keeping its read data through writes and idle cycles, as the kit's model and
  the timing diagram of its data sheet show; an assertion in the RTL runs checks it.
- The block loads through 164 small clock gates; the clock tree meets its skew and slew limits at sign-off, but gated
  branches are balanced only coarsely, and the SRAM clocks one buffer up raise the reported skew to 0.45 ns.
- The `scan_en` view of release 3.1 was timed at `edec` only (hold +0.055 ns at fast); at `edec_eco` and `edec_meco`
  release 3.0's run gave +0.002 ns. The shift views' arc values are not compared with sign-off's shift-mode timing,
  and a chip grid's connection through the abstract's TopMetal1 obstruction has not been tried (`doc/integration.rst`).
- The record of commit 25aba8e ran each level in a clean checkout of its own, with the make targets and sign-off
  command that `make signoff` runs for it, not all four in one `make signoff` run, and away from the locked limits,
  so their lock was compared in a separate run of the same commit. `make release` (the release bars and the
  hand-off views with their read-back) did not run for release 3.1, so the hand-off views of the mended databases are
  built by `make handoff`, `make handoff-eco` and `make handoff-meco` but were not read back for this release. The
  release bars leave out the kit's extra rule decks at this size, which the recorded runs ran.
- CI took 41 minutes 8 seconds on commit 530e330, run at low priority while the four sign-off runs of the record
  shared the machine, and 23 minutes 10 seconds on an idle machine for release 3.0, over the 20 minutes aimed at; most
  of it is the simulator's single-core builds of the whole design.
- The static IR drop is measured with the TopMetal1 pins as ideal sources, so it is the block's own share only. It
  rose from 0.14% to 0.20% at `edec` with the new layout, its worst point now at a clock buffer of engine 2; the cause
  was not traced.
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
| `make crossing-bench`, `make crossing-bench-fails` | the crossing bench (status copy, stopped `clk`, resets around every edge of a round, short resets of either side after a round end at four `clk` rates), and its failing runs on copies whose status copy ignores the ready flag or whose core or register reset presets its half of the handshake |
| `make mqdec-proof`, `make mqdec-proof-fails` | the proof that mutant 102 of the seed-1 draw changes nothing in the arithmetic decoder, and the same proof failing on a change that the bench catches |

CI runs `.ci/run`, which calls `make ci`. On a clean checkout of commit 530e330 with an empty HOME it passed its 27
stages (27 passed, 0 failed) in 41 minutes 8 seconds, run at low priority while the four sign-off runs of release
3.1's record shared the machine. On an idle machine release 3.0's commit 98255a6 took 23 minutes 10 seconds, over the
20 minutes aimed at; the simulator's builds of the whole design, on one core each, take most of it. The crossing bench
of release 3.1 takes about 22 seconds and its failing runs three more of that length. The commits after 530e330
change only the records, the documents and the README.
