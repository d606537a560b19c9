# Zebrafinch-EDEC

Zebrafinch-EDEC is the bitplane wavelet entropy decoder of a scalable video decoder chip, in IHP SG13G2. It takes
compressed 64x64 code blocks from the stream front end on a 32-bit AXI4-Stream, decodes each block bitplane by
bitplane from its top bitplane down to a programmed truncation bitplane, and sends the magnitude and sign bits of
16-coefficient groups to the inverse wavelet transform on a second 32-bit AXI4-Stream. Four decode engines run side
by side, each with an MQ arithmetic decoder that makes one decision per cycle at 140 MHz and two 256x32 SRAMs (the
input ring and the significance and sign bitmaps), 560 M decisions/s in all. A register port on its own 25 MHz clock
sets the truncation bitplane and the nominal block size and reads status. The layout carries a pool of spare cells,
and a metal-only ECO builds from them a register write that clears the stream-error flag and count, the revision that
the chip takes.

![Routed layout: west column, engines 0 and 1, centre column, engines 2 and 3; ring SRAMs on the north edge, bitmap SRAMs on the south edge](runs/edec_routed.png)

## Releases

Releases are named by their commit, and the repository holds no tags.

- **Release 2.1** adds a pool of spare cells to the frozen layout and a third level, `edec_meco`, a metal-only ECO on
  the `edec_eco` database that builds a register write clearing the stream-error flag and ERR_COUNT from those spares
  (ID version 2). Its figures come from `make signoff SIGNOFF_OPTIONS=--record` on a clean checkout of commit
  99df7d5, which gave SIGNOFF PASS at `edec` (29 checks), `edec_eco` (30) and `edec_meco` (30), with every project
  check passing (`runs/release_2_1.rst`, `runs/signoff.csv`). Release 2.1 is commit c081c9b, which adds only the
  recorded figures: `make release` on a clean checkout of it passed the release bars of the three levels
  (`signoff run --release`, 30, 31 and 31 checks, the same figures) and built and read back the hand-off views of the
  three levels in both modes. The block is signed off at the three levels.
- **Release 2.0** is commit be2d925, with four engines and eight SRAMs and no spare pool, signed off at `edec` and
  `edec_eco` from the recorded run of commit 30ac396 (`runs/release_2_0.rst`). A clean checkout of it still
  synthesizes to the same netlist byte for byte; `signoff lock` there now fails only on
  `signoff/edec_meco.limits.toml`, the new level's locked limits, which that commit predates.
- **Release 1.1** is commit 67f8050, with three engines, signed off at both levels from the recorded run of commit
  075702b (`runs/release_1_1.rst`). When release 2.0 was made, a clean checkout of it passed sign-off's lock, design
  and bench checks and synthesized to its 26,074 cells; the lock has since gained the later releases' files, which
  that commit predates, and its layout and full sign-off were not rerun.
- **Release 1.0** is commit de81d8e, with three engines and about twice the cells of release 1.1, signed off at both
  levels (`runs/release.rst`).

## Targets and results

Release 2.1, from the recorded run of commit 99df7d5 (`runs/signoff_excerpt.txt`, `runs/signoff_eco_excerpt.txt`,
`runs/signoff_meco_excerpt.txt`). Slack is at slow for setup and at fast for hold; "/" separates `edec`, `edec_eco`
and `edec_meco`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 7.14 ns (140 MHz), 0.2 ns uncertainty, 5% derates | setup slack +0.953 / +0.672 / +0.443 ns (functional), +4.439 / +4.370 / +4.369 ns (shift) | sign-off, slack |
| hold, fast corner | 50 ps uncertainty | hold slack +0.074 / +0.077 / +0.077 ns (both modes) | sign-off, slack |
| scan shift and register clock | 40 ns (25 MHz), asynchronous inputs within 7 ns | met at every level (shift setup above) | sign-off, slack |
| decision-loop slack | at least 0.3 ns at slow, at placement and at `edec` sign-off | +1.245 ns at placement, +1.135 ns at sign-off | `runs/runs.rst`, `doc/integration_figures.rst` |
| loop with the kit update | not negative at slow | +0.671 ns at `edec_eco` and at `edec_meco` | `doc/integration_figures.rst` |
| paths across the strip at sign-off | met | stream input +2.164 ns, `m_axis_tready` +1.159 ns, write bus to engines 0 and 3 +2.564 and +3.322 ns, credits +5.046 ns at least (`edec`) | `runs/runs.rst` |
| spare cells | about 1 to 2% of the cells, over every engine tile and both columns | 550 logic spares (1.57%) in 25 clusters, 25 diodes, 175 tie cells; every register within 286 um of a cluster | floorplan check; `runs/spares.rst` |
| banned cells after the ECOs | none, clock tree and hold buffers included | 0 of 118,027 instances at `edec_eco` and at `edec_meco` | `make eco`, `make meco` |
| ECO layouts against their start | outline, pins, macro placement and power grid identical | identical at both ECO levels | `make eco`, `make meco`; sign-off, frozen |
| metal-only ECO | no cell added, removed, resized or moved | 0, 0, 0, 0; 44 spares used, 119 nets rerouted | sign-off `edec_meco`, goals; `runs/meco.rst` |
| loop rate | 1000 decisions per 1000 cycles in each engine | 1000 | bench, workload |
| block rate | 560 M decisions/s with four engines | 560 M decisions/s peak; 3,889 decisions per 1000 cycles on the workload (eight 64x64 blocks), 97% of 4,000: the engines start one after another while the write bus fills their rings, and end at different times | bench, workload; specification, Throughput |
| size | about 33,000 cells, 3 to 5 engines | 33,249 logic cells, 34,942 in all, four engines (35,040 with the clear) | sign-off, size; `runs/sizing.rst` |
| engine and the rest | at most 7,500 cells per engine, 6,000 outside | 6,989 per engine, 6,994 outside (over) | `runs/sizing.rst` |
| outline | 4:1 strip at 52% starting utilization, die at most 2.44 mm2 | core 2,975.52 x 744.66 um (4.00:1), die 2.299 mm2, 54.1% at placement, 56.0% routed | sign-off, goals; `runs/runs.rst` |
| signal layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no wire above Metal5, supply pins on TopMetal1 | sign-off, routing |
| static IR drop | 3% per rail | 0.13% / 0.14% / 0.14% (fed over the block's TopMetal1 pins) | sign-off, ir |
| DRC and LVS | clean | 0 markers with the extra rules, LVS clean (SRAMs as the kit's black boxes), at each level | sign-off, drc and lvs |
| coverage | 90% of lines and branches | 99.6% lines, 98.7% branches, at each level | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 at each level (the survivor caught by the engine unit bench) | sign-off, mutants; `runs/mutants.rst` |
| power (workload, typical) | recorded | 39.9 / 40.3 / 40.3 mW, 12.1 mW of it clock at `edec` | sign-off, power |

## What is closed and what is open

Closed: the full-size RTL with four engines, its specification and reference model, the self-checking top-level
bench (twelve runs, with the engine count taken from the design) and the unit benches (engine, merger, crossing), the
constraints of both modes, the layout flow from floorplan to GDS with placed clock and reset trunks that have a tap
for every column and a pool of spare cells placed by query, the sign-off of the `edec` level, of the kit-update ECO
level `edec_eco` built from its database, and of the metal-only ECO level `edec_meco` built from that one, and the
hand-off views of the three levels in both modes. The status clear of `edec_meco` lives as patches in `eco/` (RTL and
bench) with new cases in `tests/cases`; its specification was reviewed before its RTL was written
(`doc/design_review.rst`, rows 48 to 59). The project's own checks pass: the scan flush through all eight chains (at
`edec_meco` with the four new flip-flops in them), the four-state check that no output is unknown after reset (RTL,
synthesized, routed and metal-only ECO netlists), the floorplan and scan target check with the pool's count, mix and
spread, the pool's check at the routed and ECO databases, the ECOs' banned-cell counts and comparisons with their
start, the read-back of the hand-off views, and the failing runs of the crossing's assertions (the clear's too) and of
the crossing bench. Synthesis of one commit gives the same netlist byte for byte from run to run and at any thread
count (`runs/sizing.rst`). `signoff/pending` is empty. The outline is frozen in `flow/settings.tcl`, and the locked
limits bound it.

Open:

- Outside the engines the block takes 6,994 cells against the 6,000 aimed at in release 1.1, because the merger's
  landing buffers, the distributor's credits, the crossing's counters and status copies and the link stages grow
  with each engine; each engine meets its 7,500 (`runs/sizing.rst`). The bitmap cache (about 1,780 cells), the
  context table (about 1,085) and the unstuffer (about 1,120) stay above the figures aimed at for them.
- The synthesis estimate of the frozen RTL misses 7.14 ns by 0.13 ns on a distributor path outside the loop, and that
  of the changed RTL by 0.25 ns on the merger's BLOCKS_OUT count; the layouts meet the clock with the margins above.
- The mutant check of sign-off runs the top-level bench only, and one control mutant survives there at each level (a
  bitmap read after a block's last decision, which changes neither output nor rate); the engine unit bench catches it
  (`runs/mutants.rst`). The seed-1 draw on the changed RTL left three control mutants outside the change: the starved
  case of the patched bench now catches the sequencer's, and the bitmap cache's and the arithmetic decoder's change
  no signal (argued, and proved by `make mqdec-proof`), so they stay survivors of that draw, which catches 18 of 20.
- The patched bench emulates late synchronizers by running `clk` in bursts, since no synchronizer resolves late in
  simulation, and checks the bound for a `clk` slower than `reg_clk` at 100 ns only. STATUS bit 1 and ERR_COUNT take
  the clear from one register, so its check that a register reset never splits them was seen to fail only on a copy
  whose copies disagree over time (`runs/meco.rst`).
- The metal-only ECO's worst path (+0.443 ns) is a count bit of the clear whose spare lies 310 um away, because the
  clusters nearest the error registers ran out of AND-type spares; `m_axis_tready` at `edec_eco` lost 0.09 ns with the
  pool (`runs/runs.rst`).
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
  passes (+1.159 ns).

## Hand-off views

| views | make target | folder |
|---|---|---|
| GDS, LEF, netlist, SPEF (max, nominal, min RC) of `edec`, and for each mode its SDC and Liberty (functional: slow, typical, fast; scan shift: slow, fast) | `make handoff`, read back by `make handoff-check` | `build/handoff/` |
| the same of `edec_eco`, timed with the updated kit, read back | `make handoff-eco` | `build/handoff_eco/` |
| the same of `edec_meco`, timed with the updated kit, read back; the chip takes these | `make handoff-meco` | `build/handoff_meco/` |
| the three sets after the release bars | `make release` | all three |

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
| `make ci` | the test command: bench with coverage and mutants, the bench of the metal-only ECO level on the changed RTL and the patched bench, the failing runs of the crossing's assertions (the clear's too), of the patched bench's clear runs and of the crossing bench, the proof of mutant 102 and its failing form, the merger, crossing and engine unit benches, synthesis, layout through placement with the spare pool, equivalence of the placed netlist, early sign-off of all three levels (the metal-only ECO level on the changed RTL's synthesized netlist), floorplan check, scan flush, four-state checks and the model's self-test |
| `make synth` | synthesis; cell counts per unit in `build/synth/units.txt` |
| `make layout-gds` | layout from floorplan to the routed database and GDS |
| `make eco` | the kit-update ECO on the routed database, its GDS, the banned-cell count and the comparison with the frozen layout |
| `make meco` | the metal-only ECO on the kit-update database, its GDS, the banned-cell count and the comparisons with its start |
| `make signoff` | everything above, the whole sign-off run of the three levels, and the project's own checks (`SIGNOFF_OPTIONS=--record` records the figures) |
| `make release` | the release bars of the three levels and the hand-off views of each, read back |
| `make integration-figures` | the figures of the integration notes, after `make signoff` |
| `make eco-trial` | the kit-update trial on the placed design |
| `make meco-synth` | the status clear's patches of `eco/` applied to copies under `build/meco` (`make meco-design`), and their synthesis with the frozen level's settings; `make lec-meco` proves it equal to the changed RTL |
| `make meco-bench`, `make meco-mutants` | sign-off's bench check, and its coverage and mutants, on the changed RTL and the patched bench |
| `make meco-assertions-fails` | the failing runs of the status clear's crossing assertions, on the patched bench |
| `make meco-clear-fails` | the patched bench's clear runs with a register reset at the capture, late synchronizers, a slow `clk` and ERR_COUNT saturated, each failing once on a faulty copy of the changed RTL |
| `make mqdec-proof`, `make mqdec-proof-fails` | the proof that mutant 102 of the seed-1 draw changes nothing in the arithmetic decoder, and the same proof failing on a change that the bench catches |

CI runs `.ci/run`, which calls `make ci`. On a clean checkout of commit 15679f1 with an empty HOME it passed its 22
stages in 7 minutes; the commits after it change only the README and the records.
