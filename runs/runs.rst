Layout runs
===========

Each row is a run that decided something. Slack is in ns at the slow corner for setup and at the fast corner for
hold. Up to the clock tree the figures are the flow's own, on estimated wires; from the first route on they are
sign-off's, on extracted parasitics with 5% derates. Area is standard cells and SRAMs over the core, as
report_design_area counts it. The records beside this table give the paths and the reasoning.

The runs up to "scan enable repaired" used the three-engine netlist of 48,575 cells. Synthesis then ran again on the
current RTL (48,817 cells, 8,911 flip-flops, 1,091,928 um2 with the SRAMs), and the flow took that netlist through to
GDS unchanged for the first sign-off.

=====================  ====================  =======  =====  =======  ========  ==========  ===========================
run                    stage reached         WNS      TNS    hold     overflow  DRC         area
=====================  ====================  =======  =====  =======  ========  ==========  ===========================
place, 3 engines       detailed placement    +1.191   0      n/a      n/a       n/a         53.2%
tree, ``-clk_nets``    clock tree (dropped)  +0.561   0      +0.100   n/a       n/a         55.6%, 1,933 hold buffers
tree over the trunk    clock tree            +0.965   0      +0.100   n/a       n/a         54.6%, 575 hold buffers
first route            detailed route        +0.806   0      +0.075   0         0 router    54.7%
ports buffered         detailed route        +0.645   0      +0.076   0         0 router    not kept
scan enable repaired   detailed route        +0.695   0      +0.074   0         0 router    54.9%
first sign-off         sign-off (FAIL)       +0.792   0      +0.088   0         0 (deck)    54.7%
second sign-off        sign-off (PASS)       +0.792   0      +0.088   0         0 (deck)    54.7%
kit-update ECO         sign-off (PASS)       +0.663   0      +0.089   0         0 (deck)    54.9%, level ``edec_eco``
chain ends             sign-off (FAIL)       -0.523   -7.83  +0.068   0         0 (deck)    55.1%, shift recovery
shift repair           sign-off (PASS)       +0.527   0      +0.067   0         0 (deck)    55.1%
shift repair, ECO      sign-off (PASS)       +0.325   0      +0.073   0         0 (deck)    55.2%, level ``edec_eco``
area recovery, place   detailed placement    +1.050   0      n/a      n/a       n/a         53.8%
area recovery          sign-off (PASS)       +0.873   0      +0.080   0         0 (deck)    55.6%
area recovery, ECO     sign-off (PASS)       +0.669   0      +0.083   0         0 (deck)    55.8%, level ``edec_eco``
four engines, place    detailed placement    +1.191   0      n/a      n/a       n/a         53.7%
four engines           sign-off (PASS)       +0.755   0      +0.077   0         0 (deck)    55.5%
four engines, ECO      sign-off (PASS)       +0.614   0      +0.079   0         0 (deck)    55.7%, level ``edec_eco``
spares, place          detailed placement    +1.150   0      n/a      n/a       n/a         54.1%
spares                 sign-off (PASS)       +0.953   0      +0.074   0         0 (deck)    56.0%
spares, ECO            sign-off (PASS)       +0.672   0      +0.077   0         0 (deck)    56.1%, level ``edec_eco``
metal-only ECO         sign-off (PASS)       +0.443   0      +0.077   0         0 (deck)    56.1%, level ``edec_meco``
2.1 RTL at 6.25 ns     detailed placement    +0.301   0      n/a      n/a       n/a         54.2%, 6.25 ns from here on
2.1 RTL at 6.25 ns     sign-off, slack only  +0.075   0      +0.057   n/a       n/a         ``edec`` at 6.25 ns
SRAM clock one up      sign-off, slack only  +0.259   0      +0.052   n/a       n/a         ``edec`` at 6.25 ns
context rows, place    detailed placement    +0.301   0      n/a      n/a       n/a         60.8%
release 3.0            sign-off (PASS)       +1.070   0      +0.075   0         0 (deck)    62.9%, 7.14 ns
release 3.0, ECO       sign-off (PASS)       +0.939   0      +0.077   0         0 (deck)    63.1%, ``edec_eco``
release 3.0, MECO      sign-off (PASS)       +0.939   0      +0.073   0         0 (deck)    63.1%, ``edec_meco``
160 MHz grade          sign-off (FAIL)       +0.049   0      +0.073   0         0 (deck)    power workload at 7.14 ns
160 MHz grade          sign-off (PASS)       +0.049   0      +0.073   0         0 (deck)    ``edec_g160``, 6.25 ns
record of 0085f5b      sign-off (PASS)       +1.070   0      +0.075   0         0 (deck)    the four levels, as above
release bars           sign-off (PASS)       +1.070   0      +0.075   0         0 (base)    ``make release``, 4 levels
release 3.1            sign-off (PASS)       +1.137   0      +0.077   0         0 (deck)    63.1%, 7.14 ns
release 3.1, ECO       sign-off (PASS)       +1.108   0      +0.075   0         0 (deck)    63.3%, ``edec_eco``
release 3.1, MECO      sign-off (PASS)       +1.108   0      +0.075   0         0 (deck)    63.3%, ``edec_meco``
release 3.1, grade     sign-off (PASS)       +0.218   0      +0.075   0         0 (deck)    ``edec_g160``, 6.25 ns
=====================  ====================  =======  =====  =======  ========  ==========  ===========================

The placement and tree rows give the flow's estimate, on ideal clocks at placement. "0 (deck)" is the kit's KLayout
deck with its extra rules, and LVS passed in the same runs. The first sign-off failed only on placeholder rows of
``signoff/pending`` and on a bench run that raised scan_en; the second passed every check (``runs/signoff.rst``).
The kit-update ECO row is the level ``edec_eco``, built by ``make eco`` from the second sign-off's database and timed
with the derived kit (``runs/eco.rst``).

The rows from "2.1 RTL at 6.25 ns" on are release 3.0, whose synthesis, layout and ECOs close at 6.25 ns
(``runs/speed_grade.rst``): release 2.1's RTL at the new clock, the SRAM clocks hung one buffer up, the context rows
at placement (``make layout-report`` in the recorded run's checkout), and the recorded sign-off of the four levels
(``runs/release_3_0.rst``), whose first ``edec_g160`` run failed only because its power workload ran at 7.14 ns.
The record ran again on clean checkouts of commit 0085f5b and gave SIGNOFF PASS at the four levels with the same
figures, and ``make release`` there passed the release bars of the four levels; those two rows give ``edec``'s figures
and stand for all four, which equal the rows above. The release bars leave out the kit's extra rule decks at this
size, so their DRC column, "0 (base)", is the kit's deck without those rules.
Slack there is at each level's clock: 7.14 ns for the first three levels and 6.25 ns for the grade.

The rows "release 3.1" are the recorded runs of commit 25aba8e, whose crossing resets its handshake only while both
resets are applied (``runs/handshake_reset.rst``, ``runs/release_3_1.rst``), each level in a clean checkout of its own.

The last three rows come from the closure of the first full pass. "chain ends" is the layout whose scan chains end
on flip-flops known after reset (``runs/scan_ends.rst``). Its first release run failed only on the recovery of the
clears in shift mode (56 endpoints) and on the record check, and the deck column there is that run's DRC without the
extra rules. "shift repair" adds the routed repair of the shift mode (``runs/shift_reset.rst``). Its two rows are
``make signoff`` on a clean checkout of commit 5e1dd8c, whose worst setup path is that of shift mode at slow; the
functional mode reads +0.623 ns at edec and +0.428 ns at edec_eco. The release run on the commit after it is in
``runs/release.rst``.

Loop, SRAM read and cross-strip paths
-------------------------------------

The placement stage's report (``build/edec/reports/7_detail_place_timing.rpt``, slow corner, ideal clocks) gives the
decision loop (paths from and to the registers of edec_mqdec, edec_ctx_table and edec_ctxsel) and the SRAM read path
apart, and from release 2.0 on the paths that cross the strip (``flow/strip_paths.tcl``). At sign-off the same two groups are timed with sign-off's parasitics and derates by ``make
integration-figures``; the release 1.0 sign-off figures come from the same timing script run on that release's
database and sign-off parasitics. The kit update needs at least 0.3 ns on the loop at placement and at sign-off.

======================  ==============  ======================  ==============  ======================
path                    1.0, placement  1.0, sign-off           1.1, placement  1.1, sign-off
======================  ==============  ======================  ==============  ======================
decision loop           +1.364 ns       +0.868 ns (+0.641 ECO)  +1.207 ns       +0.872 ns (+0.669 ECO)
SRAM read (DOUT)        +1.191 ns       +1.112 ns (+1.096 ECO)  +1.191 ns       +1.019 ns (+1.001 ECO)
======================  ==============  ======================  ==============  ======================

Release 1.0 is commit de81d8e, release 1.1 the recorded run of commit 075702b. In release 1.1 the loop path is also
the block's worst functional path at both levels (context selector into the context table's current row).

Release 2.0, the recorded run of commit 30ac396 with four engines, at placement and at sign-off (``edec``, then
``edec_eco``). The stream input runs from the ``s_axis`` input ports into the distributor, ``m_axis_tready`` into
the merger's grant and output register, the write bus from the distributor over the hop stage into engine 0 or 3,
the ring credits from the engine over its hop stage into the distributor, and the output credits from the merger over
the hop stage into the engine's packer. Engines 0 and 3 are the far ones, one tile from the centre column. Paths
into scan data inputs are left out.

=========================  ==========  ==================  =================
path                       placement   sign-off, edec      sign-off, ECO
=========================  ==========  ==================  =================
decision loop              +1.243 ns   +0.996 ns           +0.613 ns
SRAM read (DOUT)           +1.191 ns   +0.938 ns           +0.917 ns
stream input               +2.346 ns   +2.188 ns           +2.124 ns
``m_axis_tready``          +1.496 ns   +1.211 ns           +1.178 ns
write bus, engine 0        +2.577 ns   +2.547 ns           +2.440 ns
ring credits, engine 0     +6.058 ns   +5.898 ns           +5.885 ns
output credits, engine 0   +5.296 ns   +5.153 ns           +5.148 ns
write bus, engine 3        +3.239 ns   +3.209 ns           +3.107 ns
ring credits, engine 3     +5.507 ns   +5.521 ns           +5.442 ns
output credits, engine 3   +5.388 ns   +5.228 ns           +5.179 ns
=========================  ==========  ==================  =================

The block's worst functional path at ``edec`` runs from the bitmap cache into the context table's current row (a
candidate row, +0.755 ns), and at ``edec_eco`` it is the loop itself (+0.614 ns). The sign-off figures come from ``make
integration-figures`` (``doc/integration_figures.rst``) in the checkout of the recorded run, and the placement figures
from ``make layout-report`` there.

Release 2.1, the recorded run of commit 99df7d5 with the spare pool and the metal-only ECO level, at placement and
at sign-off (``edec``, ``edec_eco``, then ``edec_meco``), taken as above.

=========================  ==========  ==============  ==============  ==============
path                       placement   sign-off, edec  sign-off, ECO   metal-only ECO
=========================  ==========  ==============  ==============  ==============
decision loop              +1.245 ns   +1.135 ns       +0.671 ns       +0.671 ns
SRAM read (DOUT)           +1.191 ns   +1.019 ns       +1.011 ns       +1.011 ns
stream input               +2.365 ns   +2.164 ns       +2.109 ns       +2.109 ns
``m_axis_tready``          +1.393 ns   +1.159 ns       +1.086 ns       +1.086 ns
write bus, engine 0        +2.570 ns   +2.564 ns       +2.446 ns       +2.449 ns
ring credits, engine 0     +5.973 ns   +5.891 ns       +5.879 ns       +5.874 ns
output credits, engine 0   +5.262 ns   +5.046 ns       +5.013 ns       +5.018 ns
write bus, engine 3        +3.244 ns   +3.322 ns       +3.222 ns       +3.222 ns
ring credits, engine 3     +5.494 ns   +5.496 ns       +5.438 ns       +5.438 ns
output credits, engine 3   +5.397 ns   +5.269 ns       +5.242 ns       +5.242 ns
=========================  ==========  ==============  ==============  ==============

Release 3.0, the recorded runs of commits b9db4ec and 3c74666, at placement (6.25 ns) and at sign-off (``edec``,
``edec_eco`` and ``edec_meco`` at 7.14 ns, ``edec_g160`` at 6.25 ns on ``edec_meco``'s files), taken as above.

=========================  ==========  ==============  ==============  ==============  ==============
path                       placement   sign-off, edec  sign-off, ECO   metal-only ECO  160 MHz grade
=========================  ==========  ==============  ==============  ==============  ==============
decision loop              +0.828 ns   +1.070 ns       +1.313 ns       +1.313 ns       +0.423 ns
SRAM read (DOUT)           +0.301 ns   +1.174 ns       +1.165 ns       +1.165 ns       +0.275 ns
stream input               +1.505 ns   +2.320 ns       +2.255 ns       +2.255 ns       +1.365 ns
``m_axis_tready``          +0.967 ns   +1.466 ns       +1.412 ns       +1.412 ns       +0.522 ns
write bus, engine 0        +2.449 ns   +3.243 ns       +3.058 ns       +3.058 ns       +2.168 ns
ring credits, engine 0     +5.108 ns   +5.872 ns       +5.852 ns       +5.852 ns       +4.962 ns
output credits, engine 0   +3.684 ns   +4.580 ns       +4.489 ns       +4.489 ns       +3.599 ns
write bus, engine 3        +2.229 ns   +3.095 ns       +2.907 ns       +2.907 ns       +2.017 ns
ring credits, engine 3     +4.804 ns   +5.721 ns       +5.694 ns       +5.694 ns       +4.804 ns
output credits, engine 3   +4.543 ns   +5.336 ns       +5.321 ns       +5.321 ns       +4.431 ns
=========================  ==========  ==============  ==============  ==============  ==============

The loop group here is that of the integration figures. The worst path of ``edec_g160`` (+0.049 ns) is also a loop
path, from the context table's current row into the bitmap cache's current word, which that group leaves out; at
7.14 ns the same path reads +0.939 ns at the two ECO levels. The placement column is at 6.25 ns on ideal clocks, so
it compares with the grade's column, where the SRAM read keeps +0.275 ns with the SRAM clocks one buffer above their
capture flip-flops. ``m_axis_tready`` no longer reaches the grant, and its worst endpoint is the output register.

The "spares" rows are release 2.1: the same RTL and outline as release 2.0, with the pool of 550 logic spares, 25
diodes and 175 tie cells placed after scan stitching (``runs/spares.rst``). Its worst functional path at ``edec`` is
+0.953 ns, and the decision loop keeps +1.135 ns; at ``edec_eco`` the loop is the worst path (+0.671 ns). The
"metal-only ECO" row is the level ``edec_meco`` built by ``make meco`` from the ``edec_eco`` database
(``runs/meco.rst``); its worst path is a new one, a count bit of the error clear whose spare lies 310 um away
(+0.443 ns), and every other figure equals that of ``edec_eco`` within 5 ps. The loop and cross-strip paths of
release 2.0 moved by less than 0.15 ns with the pool: the loop at ``edec`` sign-off rose from +0.996 to +1.135 ns and at
``edec_eco`` from +0.613 to +0.671 ns. The one margin that fell by more than the few tens of ps that reruns of one
layout with small changes have shown is ``m_axis_tready`` at ``edec_eco``, from +1.178 to +1.086 ns (and at ``edec``
from +1.211 to +1.159 ns). Timed again on the recorded databases for release 3.0, the path reproduces both figures
exactly (+1.1779 and +1.0862 ns). It runs from the south-edge port (x 1,600 um) through an input buffer, then 348 um of
wire north to the grant logic at y = 310 um, and back 314 um south to ``m_axis_tuser[0]`` at y = 61 um. Of the
0.092 ns lost, the data path accounts for 0.022 ns (the return wire grew from 297.5 to 314.3 um, with one more fan-out
buffer), because the lowest clusters of the centre column (y = 155 and 345 um) stand between the output register row
and the grant logic. The capture clock came 0.031 ns later, which helps, and the rest is the port budget's reference:
the mean clock arrival at the registers, from which the input delay counts, moved 0.101 ns later (2.703 to 2.804 ns)
as the clock tree changed with the pool. Release 3.0 takes ``m_axis_tready`` off the grant altogether
(``runs/speed_grade.rst``).

The "four engines" rows are release 2.0: the RTL of commit 30ac396 (34,942 cells after synthesis, 7,987
flip-flops) in the outline derived from it (core 2,975.52 x 744.66 um). Its placement row is the flow's report on
that commit's checkout, and its sign-off rows are the recorded run of commit 30ac396 (``runs/release_2_0.rst``).
Before it, exploratory four-engine layouts of the release 1.1 RTL with NUM_ENGINES = 4 placed with the unstuffer's
byte count to bit buffer path as the worst (+0.794 ns) and signed off at +0.425 ns of setup; they led to the
registered end-of-payload flag and the one-hot shift (``runs/sizing.rst``). A first ECO of the four-engine layout
failed sign-off's slew limit on one input net (1.046 ns against 1 ns), because the routed repairs extracted with the
nominal rules while sign-off's slow corner takes the maximum RC; the repairs now use the maximum RC.

The "area recovery" rows are the reworked RTL (26,068 cells after synthesis) in the derived outline
(``runs/release_1_1.rst``): its placement row is the flow's report, and its sign-off rows are the recorded run of
commit 075702b. Global routing ended without overflow (17.4% of the tracks in use, 78% in the tightest gcell).

Outline for three engines
-------------------------

The floorplan sizes the core from the scan netlist by the plan's rule (52% of standard cells with scan and SRAMs,
4:1) until the outline is frozen. For the signed-off netlist that gives a core of 3,061.44 x 767.34 um (aspect 3.99,
2.349 mm2) and a die of 3,081.60 x 790.02 um, against 3,518.88 x 876.96 um for the four-engine trial. Engine tiles
are 892.80 um wide and the west column 137.76 um. The centre column runs from 1,933.44 to 2,178.72 um, after engine 1,
and the stream and output pins lie within 1,705.36 to 2,406.80 um, between the SRAMs that flank it.

=================================================  =============
figure (signed-off layout)                         value
=================================================  =============
standard cells with scan, before the tree/repair   924,729 um2
standard cells after placement repair              952,170 um2
standard cells, routed (no fill)                   988,676 um2
SRAMs (6 x 416.64 x 118.78 um)                     296,931 um2
core area                                          2,349,165 um2
utilization with scan, before repair               52.0%
utilization after placement                        53.2%
utilization, routed                                54.7%
=================================================  =============

Routing
-------

Global routing on Metal1 to Metal5 with adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4, Metal5) ended
without overflow, with 21% of the derated tracks in use and 81% in the tightest gcell. Metal1 carries 1.6% of the
demand. Detailed routing took 7 s on 8 threads and left 0 violations. The repair on extracted parasitics found
nothing to mend (its own reading: setup +0.939 ns, hold +0.090 ns). The whole flow from floorplan to GDS and hand-off
views runs in about a minute.
