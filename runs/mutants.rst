Mutant survivors and the tests added for them
=============================================

The sign-off mutant check (``signoff run signoff/edec.toml --only mutants``, default draw) takes 30 mutants over
all modules and 20 more in control logic, and simulates them with the top-level bench. The draw follows the RTL, so
each rework of the RTL gives new mutants under the same numbers.

The metal-only ECO level
------------------------

At ``edec_meco`` the check draws its mutants from the changed RTL (the frozen RTL with ``eco/status_clear.patch``) and
runs them with the patched bench, whose twelve runs carry the status clear's three new ones after three short runs of
release 2.0 (``eco/status_clear_tb.runs``). In the recorded run of commit 99df7d5 it caught 30 of 30 and 19 of 20, the
same as at ``edec``, and the survivor is again mutant 107 below, which the engine unit bench catches. The default draw
puts no mutant into the changed logic. A draw with ``--seed 1`` (``signoff run signoff/edec_meco.toml --only
design,bench,coverage,mutants --seed 1`` on the same RTL and bench) put one there, ``config_held_clear`` stuck at 1,
and the new runs caught it; that draw caught 30 of 30 and 17 of 20, and its three control survivors lie in the
sequencer, the bitmap cache and the arithmetic decoder, outside the change. Release 3.0 gives one of them a test and
shows the other two to be equivalent (`Seed-1 survivors`_ below).

Fifteen faulty copies of the changed RTL written by hand, each a plausible slip in the clear (the clear winning over
an error in its cycle, the capture cycle's error lost, a clear written on a launch edge dropped, the pending flag
never cleared, a register reset that keeps the launch bit or the pending flag, a clear held for a whole round,
ERR_INFO cleared, any STATUS write or a STATUS read clearing, address bit 5 ignored, the ID left at version 1, a count
of 2 after one error, and the old RTL with only the version raised), were each rejected by at least one new run.

Seed-1 survivors
~~~~~~~~~~~~~~~~

We drew the same mutants again with ``signoff run signoff/edec_meco.toml --only design,bench,coverage,mutants --seed 1
--out build/signoff/meco-mutants-seed1 -j 4`` on the changed RTL and the patched bench of commit 77e40b0. It caught 30
of 30 and 17 of 20 as before, with mutants 3, 94 and 100 proved equivalent and replaced, and left these three:

.. list-table::
   :header-rows: 1
   :widths: 8 42 34 16

   * - Mutant
     - Change
     - Answer
     - Result
   * - 92
     - Engine 0 sequencer, the value of ``kind_sign`` after ``end else if (advance)`` stuck at 0, so a sign decision
       that has to wait a cycle is lost and the engine decides the coefficient's significance once more
     - New case starved in the run ``carry,starved``: a block on each engine whose payload words come 64 cycles apart
     - caught (``carry,starved``)
   * - 101
     - Engine 0 bitmap cache, ``writes_on & group_last`` stuck at 0 in ``read_allowed``, so the fill of a row of two
       or more words may read in a cycle in which a group can end
     - None possible, the term never holds a read (argued below)
     - equivalent
   * - 102
     - Engine 2 arithmetic decoder, in the compare of A with 2Qe that gives ``interval_low``, the input
       ``less2[2]`` of ``same2[3] & less2[2]`` stuck at 0
     - None possible, proved equal for every Qe of the table (``make mqdec-proof``)
     - equivalent

The same command with the starved case in the patched bench (output folder ``build/signoff/meco-mutants-seed1-new``)
catches 92 in the run ``carry,starved``, and only 101 and 102 survive:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, seed-1 draw on the changed RTL
     - Before
     - With the starved case
   * - Mutants caught, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 17 of 20 (92, 101, 102 survive)
     - 18 of 20 (101, 102 survive)
   * - Lines covered
     - 1,242 of 1,247
     - 1,242 of 1,247
   * - Branches covered
     - 609 of 617
     - 610 of 617

A sign decision follows, in the next cycle, a significance decision that found its coefficient significant. Mutant 92
clears ``kind_sign`` in every cycle without a decision, so it shows only if the engine waits in that cycle. The packer
and the bitmap cache cannot turn from ready to waiting while the position stands still, so only the bit buffer can hold
the loop there. It runs short mainly when the ring holds no payload word, and no run of the bench starves an engine like
that. A monitor on a copy of the RTL counted no cycle with a sign decision waiting, in any engine, in the twelve runs.
The case starved deals one 20x12 block with top bitplane 6 to each engine in turn, while all-zero 64x32 blocks hold the
engines below it, and sends each payload word 64 cycles after the one before, about twice the time that an engine takes
to decode one. The same monitor counts 230 to 282 waiting sign decisions per engine in it, and the bench checks the
output words and the decisions of each engine as placed. The mutant check's run of mutant 92 fails at the third output
word of the starved block on engine 0::

    BENCH FAIL: block 780 word 2: got tuser 0f00604 tlast 0 tdata 64047644, expected tuser 0f00604 tlast 0 tdata 08040a44 (cycle 69468, 496002000)

Mutant 101 only matters in rows of two or more words, which have 17 columns or more. There ``read_allowed`` gates the
reads of the fill, which loads the above, current and below words of the next group. A fill starts at a release: the
block start, a row start, or the step from column 8 of a group that is not the last of its row. It then takes exactly
the three cycles after the release, one word each. Nothing else holds it, because a read waits only for
``read_allowed`` and a zero or copied word only for an arriving read, and the reads of the fill before arrived at
least three cycles before the release, since releases lie at least eight column steps apart. In those three cycles
the position moves by three columns at most, to column 11 after the step from column 8, or to column 2 after a block
or row start. A group ends at its column 15 or at the row end, which lies at column 16 or later in these rows, so no
fill word is due in a cycle with ``writes_on & group_last`` at 1. The term never holds a read, and the mutant changes
no signal. A monitor on a copy of the RTL found no fill read held by the term in the twelve runs, the starved case and
the 18 engine unit runs. The mutant check's proof did not finish within its minute, so it counts 101 as a survivor.

Mutant 102 cuts a term of the compare of A with 2Qe, in the group of bits 7 to 4. The term decides only when A and
2Qe agree in bits 15 to 6 and A is below 2Qe in bits 5 and 4. A is always normalized (bit 15 set), so 2Qe must have
bit 15 set, which only the four largest Qe of the table have (0x5601, 0x5401, 0x5101, 0x4801), and all of them have
0 in bits 5 and 4 of 2Qe. ``scripts/mqdec_mutant_proof.py`` proves this on the decoder's own RTL, with its two
registers made inputs, in 64 SAT proofs: that every one of the 32 distinct (Qe, shift) rows of the context table keeps
A normalized after a decision, and that for every Qe of the table and every normalized A the decoder with the term
cut gives the same outputs and the same next A and C. The context table loads its current row only from its initial
row or from the probability table, so Qe never takes another value. ``make mqdec-proof`` runs the proof, and ``make
mqdec-proof-fails`` cuts the same term of the top group instead, which the bench catches, and requires the proof to
fail (60 of 64 hold, the four largest Qe fail).

Four engines
------------

With NUM_ENGINES = 4 and the register port that answers from a status copy, the check draws its mutants from the
larger design, so numbers and instances change. The bench takes its engine count from the ID register and its cases
are written for four engines. Without the waves of blocks and the case round_phases described below, the check
caught 27 of 30 and 19 of 20, with control mutant 93 proved equivalent, and left four survivors::

    2,all,survived,,"rtl/edec_unstuff.sv:122: bit 0 of a constant inverted in 'drain_short ? 4'd7 : 4'd8', in the logic of g_engine[3].u_engine.u_unstuff.piece_width (Yosys's $mux, pin B, bit 0 of 2)"
    15,all,survived,,rtl/edec_pipe.sv:11: g_engine[3].g_status_hop[0].u_stage.q is never reset
    29,all,survived,,"rtl/edec_bitmap.sv:278: g_engine[0].u_engine.u_bitmap.fill_active inverted in 'fill_active & (word_pass | word_covered)', in the logic of g_engine[0].u_engine.u_bitmap.fill_pass"
    107,control,survived,,"rtl/edec_bitmap.sv:456: g_engine[3].u_engine.u_bitmap.init stuck at 1 as the condition of 'end else if (init) begin', in the logic of g_engine[3].u_engine.u_bitmap.next_skip"

Mutant 29 of this draw is the change that release 1.1 numbered 22. The other two survivors of release 1.1, which it
numbered 29 and 109, are not in this draw, so they were applied by hand to copies of the RTL. A mutant lies in one engine, while a case often sends the blocks
that would show it to one engine only, so the geometry and carry cases now deal those blocks out to every engine.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Mutant
     - Change
     - Test
     - Result
   * - 29 (22 in 1.1)
     - Engine 0 bitmap, ``fill_active`` inverted in ``fill_pass``
     - Run geometry, three waves of two-row blocks 18 to 22 columns wide, one block on each engine per wave
     - caught (geometry, stalls)
   * - 2
     - Engine 3 unstuffer, bit 0 of the constant 7 inverted in ``drain_short ? 4'd7 : 4'd8``, the width of a
       drained piece
     - Run carry, the steered and marker payloads again in waves, one copy on each engine per wave
     - caught (carry)
   * - 107
     - Engine 3 bitmap, ``next_skip`` held at 0, so the schedule reads rows of a bitplane after the block's last
       decision
     - New check in the engine unit bench: no bitmap read after the last decision of a block
     - 17 of 18 unit runs fail, survives the top-level bench
   * - 15
     - Engine 3 status chain, stage 0 without reset
     - Run core_reset, new step: a core reset with ``test_mode`` high while ``clk`` is stopped and every engine is
       inside a block, then every counter and busy bit read through the register port
     - caught (core_reset)
   * - 29 of 1.1
     - Bitmap, ``single`` stuck at 0 in ``writes_on``, applied to all four engines
     - Engine unit bench, bitmap word written and never read again (already there)
     - all 12 top-level runs pass, 15 of 18 unit runs fail
   * - 109 of 1.1
     - ``u_cfg_sync``: ``round_request`` stuck at 0 in ``round_start``
     - Run truncation, new case round_phases at core clock periods of 21.42, 28.56 and 40 ns
     - caught (truncation), all other runs pass

With the waves and round_phases the same check caught 29 of 30 and 19 of 20, with 15 surviving in the first group
and 107 in the second. With the stopped-clock reset of the core_reset run it catches 30 of 30 and 19 of 20, and 107
is the one survivor. The recorded sign-off run of commit 30ac396 (release 2.0) drew the same mutants and gave the
same result: 2, 15 and 29 caught by the carry, core_reset and geometry runs, and 107 surviving.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Without the waves and round_phases
     - With them
     - With the stopped-clock reset
   * - Mutants caught, all modules
     - 27 of 30
     - 29 of 30 (15 survives)
     - 30 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20 (107 survives)
     - 19 of 20 (107 survives)
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Lines covered
     -
     - 1,208 of 1,213
     - 1,208 of 1,213
   * - Branches covered
     -
     - 592 of 600
     - 592 of 600
   * - Simulation time of the twelve runs
     - 5.15 s
     - 6.14 s
     - 6.12 s, 7.42 s

All columns come from ``signoff run signoff/edec.toml`` with ``--only design,bench,coverage,mutants`` and ``-j 4`` on
the same RTL, the first on a copy of the bench without round_phases whose geometry and carry cases were written
without the waves, the other two from ``make bench``. The simulation time depends on the load of the machine. The
bench of the middle column gave 6.83 s in a run just before the two of the last column, and that run gave the
coverage figures of the middle column. In the same three runs the core_reset run alone took 0.33 s before the new
step and 0.43 s and 0.57 s with it, against the 40 s that all twelve runs may take together.

Two-row blocks (29)
~~~~~~~~~~~~~~~~~~~

In rows of two or more words the bitmap cache fills the above, current and below words of the next group. Some of
them it passes, because it already holds them: the above word of the next row in a block of two groups, and the
below word in a block of two rows. The mutant reads those words from the SRAM instead, and once a fill is done it
starts the fill again, which overwrites words still in use. The output goes wrong only in blocks of two rows whose
second group is short. With the mutant in place, blocks were sent to engine 0 one at a time, each after an idle gap.
Of 288 blocks of widths 17 to 62 in steps of 3 with one to three rows, only blocks of two rows and widths 20 and 23
failed. Of 135 blocks of two rows and widths 17 to 25, 44 of the 50 with widths 18 to 22 and top bitplane 3 or 6
failed, against 1 of the 40 with widths 17 and 23 to 25. In the geometry case these blocks never reached engine 0.
The case now ends with an idle gap and three waves of one such block for each engine, widths 18 to 22, top bitplane
6. Each wave finds all engines empty, and its first block still decodes when its last one arrives, so block e of a
wave goes to engine e. With the mutant applied to the bitmap of every engine, each of the twelve blocks fails.

Carry runs on every engine (2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run of bytes that are all ones (``0xFF``, or ``0x7F`` after ``0xFF``) is held until a later byte resolves it and then
drained in pieces of 8 and 7 bits. The mutant drains the 7-bit pieces with 6 bits. Of the twelve blocks of the carry
case sent to engine 3 alone, only tag ``0x0A9`` (``0xFF 0x7F 0xFF 0x88``, the carry rolls over three bytes) fails,
and in the carry run that block went to another engine. The case now ends with an idle gap and the three steered
payloads and the marker payload once more, in waves of one copy for each engine. Sent to engine 3 alone, two of the
four copies of ``0x0A9`` and two of the four copies of ``0x0AA`` fail, so the outcome also depends on the state of the
engine when the run is drained, and a copy on each engine gives the check several chances.

Reads after the last decision (107)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``next_skip`` makes the fills after the last row of the last bitplane load zero words instead of reading the SRAM.
With the mutant these reads go ahead. Their data is never used and the next block clears the words, so the output and
the rate stay the same. The mutant passed the twelve top-level runs, a run with 144 blocks of 16 widths and 9 heights
sent to engine 3, and all 18 engine unit runs. The engine unit bench now flags a bitmap read between a block's last
decision and the start of the next block. It passes on the RTL, and with the mutant applied to a copy 17 of 18 runs
fail, for example ``ERROR cycle 95: bitmap read of word 09 after the last decision of the block (block 18x3)``.

Status stage without reset (15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage next to the west column in engine 3's status chain keeps its value through a core reset. In functional
mode the core reset is released through a two-stage synchronizer, so ``clk`` has at least two rising edges while the
reset holds the counters, and the first of them loads the stage from the one behind it, which is reset. The stale
value never reaches a counter there. With ``test_mode`` high the bypass takes ``rst_n`` straight to the clears, and a
reset pulse with no clock edge in it leaves the stage as it was. When ``clk`` runs again, the counters in the west
column add the stage's ``perf_decision`` and ``perf_cycle`` from before the stop. The interface specification
(Resets at the ports) now states that such a reset leaves the counters and busy bits at 0 as any other core reset
does.

The core_reset run plays resets_pre once more after its own two cases. When a third of its output words have
arrived, the bench clears ENABLE, takes the stream off and counts the blocks whose output has begun and not ended,
which must be at least one for each engine. It then holds ``clk`` low, raises ``test_mode``, pulses ``rst_n`` for two
``reg_clk`` cycles and restarts ``clk`` at 40 ns. Once BLOCKS_IN reads 0 and STATUS bit 2 reads 1, STATUS must read
``0x00000005`` and ERR_COUNT, ERR_INFO, BLOCKS_IN, BLOCKS_OUT and every PERF_DECISIONS and PERF_CYCLES must read 0.
Back in functional mode, first_access must decode with the counts of its own case. With the mutant, the counters of
engine 3 take the decision and the cycle that the stage still held from before the stop::

    BENCH FAIL: stopped clock: PERF_DECISIONS[3] reads 1 after the reset, expected 0 (cycle 58174, 419163000)
    BENCH FAIL: stopped clock: PERF_CYCLES[3] reads 1 after the reset, expected 0 (cycle 58180, 419403000)
    BENCH FAIL: first_access: ERR_COUNT 0 BLOCKS_IN 3 BLOCKS_OUT 3 decisions 1179 STATUS 00000005, expected 0 3 3 1178 00000005 (cycle 60000, 432443000)

The mutant check's own run of mutant 15 printed these lines. So did a copy of the RTL in which only that stage lost
its reset, in Verilator with the options of the bench check (random starts with seeds 1 to 3) and in the project's
simulator. With the reset taken out of every link stage, the run stops at the restart on an assertion of the packer
(``credit returned with all credits present``). The RTL and the synthesized netlist pass the run in the project's
simulator. The gate-level runs of the sign-off check were not made.

ENABLE is cleared before the stop because of Verilator. The crossing's assertions compare the core's copies of the
configuration from one ``clk`` edge to the next and are disabled while ``rst_n`` is low, but Verilator tests that
condition only at clock edges. A first version of the step, with ENABLE left at 1, stopped at the restart on
``core_enable changed outside a capture cycle``. With ENABLE at 0 all four copies hold their reset values on both
sides of the stop. The project's simulator passed that first version.

The busy bit of the stale stage reaches the west column only in the first ``clk`` cycle after the restart, and no
snapshot is taken that early, so the busy bits in STATUS cannot show this mutant. The step also reads the counters
from the second copy after the reset on, not from the first. It catches the mutant because every engine is inside a
block at the stop, so that ``perf_cycle`` is 1 in the stage. An engine stopped after its last decision of a block,
with only busy still set, would pass.

Write-back in the last bitplane (29 of 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant also writes rows of one word back in the last decoded bitplane, where nothing reads them again. Applied to
the bitmap of all four engines it changes no output and no figure of the twelve runs, so no test at the ports can see
it. The engine unit bench catches it with its check that a bitmap word written in a block of one-word rows and eight
rows or more is read again before the block ends (15 of 18 runs fail).

Early CFG_CURRENT (109 of 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant starts a round again in every ``reg_clk`` cycle while the last one is open and its acknowledge not yet
seen, which clears the record of a write made in that time. A write that lands after the core has taken the round's
configuration then lets CFG_CURRENT rise at the end of that round, one round before the core holds the new value. A
block whose header word 1 is accepted in between gets the old TRUNC, although the host has read CFG_CURRENT = 1.

The bench now sends the words that follow a register write from the edge at which a STATUS read returns
CFG_CURRENT = 1, while the read's handshake is still ending, so that a block follows its configuration as closely as a
host can. At the nominal clocks that is still not enough. A run of the truncation case with the mutant applied, and
with 40 more TRUNC writes at phases half a ``reg_clk`` cycle apart, showed CFG_CURRENT rising early after 17 of the 50
writes, 82 to 127 ns after the write, with the core holding the new TRUNC 182 to 228 ns after it. The earliest STATUS
read that a host can make after a write returns its data at the sixth edge after the write's acknowledge, 240 ns, so
every read that showed CFG_CURRENT = 1 came after the core held the new value.

The core takes a round's configuration two or three of its own cycles after the round starts, so with a slower core
clock the early CFG_CURRENT lasts past that first read. The new case round_phases writes TRUNC 3 and 2 in turn, 24
times, after 0 to 7 idle cycles, and sends a 16x4 block after each write. The truncation run plays it after its own
case at core clock periods of three and four times the nominal one and at the register clock's 40 ns, each after a
core reset, with the output always ready and no gaps in the stream. The interface allows these clocks, since the
core clock stays at least as fast as the register clock. The RTL passes, and with the mutant applied by hand the run
fails in its first play (``block 809 word 7: got tuser 101230c tlast 1 ...``), in the project's simulator and in a
Verilator build with the options of sign-off's bench check alike. Played alone, the case gives 3 blocks of 24 with the old TRUNC at 21.42 ns, 6 at 28.56 ns
and 3 at 40 ns, and none at 7.14, 10 or 14.28 ns.

Area-recovery RTL
-----------------

In the recorded sign-off run of the reworked RTL (``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of
commit 075702b) the check caught 28 of 30 and 19 of 20, with one more control mutant proved equivalent, against
bars of 85% and 70%. The top-level bench is the locked one, so the three survivors got tests in the engine unit bench
and the crossing bench instead. Each row was run on a copy of the RTL with the mutant applied by hand.

.. list-table::
   :header-rows: 1
   :widths: 8 40 36 16

   * - Mutant
     - Change
     - Test
     - Result
   * - 22
     - Engine 0 bitmap, ``fill_active`` inverted in ``fill_pass``, so the window of a row of several words skips
       its reads
     - ``make engine-bench``, runs edges and planes with the bitmap SRAM read monitor (already there)
     - caught, 14 of 18 runs fail
   * - 29
     - Engine 2 bitmap, ``single`` stuck at 0 in ``writes_on``, so rows of one word are also written back in the
       last decoded bitplane; the output and the rate of these blocks stay the same
     - New check in the engine unit bench: in a block of one-word rows and eight rows or more, a bitmap word
       written and never read again before the block ends is an error
     - caught, 15 of 18 runs fail ("bitmap word 00 written and never read again (block 16x13)")
   * - 109
     - ``u_cfg_sync``: ``round_request`` stuck at 0 in ``round_start``, so a round starts while the last one is
       still open
     - ``make crossing-bench``, TRUNC written at each phase of a round (already there)
     - caught ("TRUNC written at phase 4: CFG_CURRENT reads 1 while the core holds TRUNC 4, not 5")

The unreworked RTL of release 1.0 (commit de81d8e) is described below.

Release 1.0
-----------

With the bench as first written, four mutants survived while the check still met its bars. Each got a test below,
and the same check then caught 30 of 30 and 19 of 20. Mutant 108 was the one survivor left. The crossing asserts the
property that this mutant breaks, but the mutant check does not simulate assertions.

.. list-table::
   :header-rows: 1
   :widths: 8 40 36 16

   * - Mutant
     - Change
     - Test added
     - Result
   * - 15
     - ``u_reg_reset_sync``: bypass input A1 stuck at 1, so ``test_mode`` loses the register reset
     - Run reg_reset, resets with ``test_mode`` high
     - caught
   * - 17
     - Engine 0 credit stage, bit 2 of the returned word count stuck at 0
     - Run large, case credits
     - caught
   * - 98
     - Engine 1 bitmap, ``fetch_forward`` stuck at 0
     - Run geometry, case narrow, with a PERF_CYCLES check
     - caught
   * - 108
     - ``u_cfg_sync``: ``capture`` inverted as the load condition of ``core_trunc``
     - none possible at the ports, assertions on the crossing's copies in the RTL runs
     - survived

Resets with test_mode high (15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its traffic, the reg_reset run writes TRUNC and GEOM away from their reset values, raises ``test_mode`` and
runs both clocks at 40 ns as in shift mode, with no stream traffic. ``scan_en`` stays low, because in the netlist
with scan it would turn every flip-flop into a shift stage, and the same run must also pass on the netlists. The run
pulses ``reg_rst_n`` and reads in the first cycle after it. BLOCKS_IN must read 0 and CTRL, TRUNC and GEOM their
reset values, and later rounds must bring the core's BLOCKS_IN back unchanged. It then pulses ``rst_n`` and waits for
BLOCKS_IN to read 0. Back in functional mode, the first_access case shows the block decoding again. The mutant leaves
the registers at the written values. The core reset step fails in the same way when the bypass input of the core
reset synchronizer is stuck at 1. With ``test_mode`` held at 0 the same checks still pass, through the
synchronizers.

Ring credits of engine 0 (17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new case credits gives engine 0 a short decode followed by a block whose truncation bitplane lies above its top
bitplane and whose 28 payload bytes wait in the ring, so that the block's release returns seven credits at once.
Engines 1 and 2 each receive two decodes of 12,288 decisions, and a block with a 1,194-byte payload follows. By the
assignment rule only engine 0 can take it, as soon as its first two blocks are done. The generator writes the
decisions that the rule gives each engine into the case, and the bench compares them with PERF_DECISIONS. With the
mutant engine 0 loses four credits at the release, never again has an empty ring, and the long block waits for
engine 1.

Decision windows of narrow blocks (98)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant removes the forwarding of the row above into the bitmap queue. The output stays correct, and of the
geometries simulated (a sample of widths and heights from 1 to 64) only blocks of five rows and width 1 or 2, and of
six rows and width 1, then wait longer for the bitmap port. For width 2 the specification rules such waits out
(Narrow rows). The specification now also states when PERF_CYCLES is exact (Decision window): a block of width 2 or
more whose payload has at most 3 bytes and no ``0xFF`` and whose decisions take at most 8 bits each adds exactly its
decisions while the output does not hold it. The reference model computes this figure (``fixed_window_cycles``), and
the generator writes it into each case or marks it open. The new case narrow sends such blocks (2x5, 3x5, 4x6 and
2x8) to engines 1, 2 and 0 in turn, each alone among narrow blocks and with ``m_axis_tready`` high. The bench compares
the sum of PERF_CYCLES with the figure, and the decisions of each engine with the placement. The mutant adds 24
cycles on engine 1.

Survivor 108
~~~~~~~~~~~~

The mutant makes the core load its copy of TRUNC from the launch register in every cycle except the capture cycle,
instead of in the capture cycle only. The launch register changes only at the start of a round, and the core
captures it a few core cycles later, so the mutant takes a new TRUNC those few cycles early and agrees with the
design otherwise. A new value reaches the launch register only at the start of a round that follows a write or a
register reset, and CFG_CURRENT stays 0 from that write or reset until the end of the round. The early cycles
therefore always fall while CFG_CURRENT is 0, where the interface specification (Where requests meet) lets a block
take either the old or the new TRUNC. The cases that it fixes come out the same with and without the mutant: a block
accepted before the write keeps the old value, and one accepted after CFG_CURRENT reads 1 gets the new one. The
truncation run checks both. After a core reset the mutant also holds the new value before the first capture, but
the core accepts no word before that capture. A port-level test could only check that a block in those cycles gets
one of the two values, which the mutant meets, so no test at the ports can see it.

Assertions on the crossing (108)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing rests on one property. A copy on either side changes only in the cycle where that side takes the other
side's held bus, which is ``capture`` on the core side and ``round_end`` on the register side. A load in any other
cycle samples a bus that may be changing. In silicon that is an unsynchronized crossing of several bits, which can
take a mix of old and new values. The mutant is such a load for ``core_trunc``.

``edec_cfg_sync`` now states the property in five concurrent assertions at the end of the module. Four of them check
``core_enable``, ``core_trunc``, ``core_height`` and ``core_width`` on ``clk``, and one checks all status copies
together on ``reg_clk``. Each is disabled while the reset of its side is low. Synthesis drops assertions. With the
project's synthesis script the netlist came out identical to the one before the change, byte for byte, with 2,650
cells in ``edec_cfg_sync`` and 48,817 in all.

The assertions hold in all twelve bench runs of the RTL. To see them fail, we applied mutant 108 by hand to a copy of
the RTL and built the bench with the options of the sign-off bench check. The runs truncation, large, core_reset,
reg_reset and registers then all stop in the first round after the reset, on this line (its line number is that of
the copy)::

    [96000] %Error: edec_cfg_sync.sv:195: Assertion failed in edec_tb.dut.u_cfg_sync: edec_cfg_sync: core_trunc changed outside a capture cycle

Two more faults made by hand in copies showed the other four assertions fail. One loads ENABLE and GEOM in every
core cycle, and the other loads the status copies in every register cycle while the request is high. In the
project's own simulator the same mutated copy prints the assertion failure but still ends in BENCH PASS. The
``sim`` target read only the last line of each run, so it would have passed such a run. It now fails a run with any
error line, and ``make assertions-fails`` builds the mutated copy (``scripts/crossing_fault.py``) and requires the
truncation run to report ``core_trunc changed outside a capture cycle``. CI runs that target.

The mutant check still counts mutant 108 as a survivor. It simulates each mutant in a flattened netlist of the whole
design, which it builds from the RTL with assertions ignored. That netlist has no ``edec_cfg_sync`` instance, and the
bench it builds holds none of the assertion messages, while the bench of the bench check holds them. Run 108 ends in
BENCH PASS as before. The bench may not look inside the design, and a test at the ports cannot see the mutant, so
the survivor stays. The RTL bench runs do now check the property that the mutant breaks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before the assertions
     - With the assertions
   * - Mutants caught, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 19 of 20 (108 survives)
     - 19 of 20 (108 survives)
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - Lines covered
     - 1,208 of 1,216
     - 1,208 of 1,216
   * - Branches covered
     - 601 of 612
     - 601 of 612
   * - Simulation time of the twelve runs
     - 2.71 s
     - 2.96 s
   * - Cells of ``edec_cfg_sync`` after synthesis
     - 2,650
     - 2,650

The figures before the change come from the last whole sign-off run of the edec level (``signoff run
signoff/edec.toml``). Those with the assertions come from ``signoff run signoff/edec.toml --only
lock,design,bench,coverage -j 4`` and ``signoff run signoff/edec.toml --only mutants -j 4``, each into an output
folder of its own, and from one synthesis run. The whole sign-off of both levels ran later on the RTL with the
assertions, in the closure and release runs (``runs/release.rst``), where equivalence, the gate-level runs and the
mutant check passed with the same figures, 30 of 30 and 19 of 20.

Bench time
~~~~~~~~~~

With these additions the twelve runs take 2.2 to 2.9 s of simulation together, and the bench check of ``signoff run
signoff/edec.toml --only lock,design,bench`` passes in 17 to 20 s including the build, in two runs of that check.
