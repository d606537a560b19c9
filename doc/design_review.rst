=============
Design review
=============

The architecture was reviewed before design work by working concrete cases through it and recomputing its budgets.
Rows 1 to 9 are the faults found in that review, rows 10 to 14 are further cases found while the design was detailed,
and row 15 came from the first synthesis. Rows 16 to 34 come from a second review of the same kind, of the
specification's area-recovery changes (bitmap window, context states, ring port, bit buffer, packer, merger and
crossing) before their RTL was written. It worked the first and last rows and columns of a 64 x 64 block and of the
smallest geometries, significance reaching the next row, back-to-back blocks, truncation mid-block, each reset alone
and the SRAM's read latency at each row and bitplane start. The unit bench runs named there are those of
``tests/unit/run_engine.sh``. Rows 35 to 41 come from a third review of the same kind, of the specification and the
interface specification for four engines, the register side's status copy and the one-hot shift. It worked the engine
choice with releases in flight, the input while no engine qualifies, the code-register load, and each reset and a
stopped ``clk`` at each phase of a crossing round. Rows 42 to 47 are its findings on the floorplan, the throughput
and the figures. The register side's status copy replaces the wait of row 31. Rows 48 to 59 come from a fourth
review of the same kind, of release 2.1's changes to the specification and the interface specification: the register
write that clears the stream errors, the spare-cell pool and the metal-only ECO that builds the clear from it. It
worked the change's gates and flip-flops against the spares within reach, the new flip-flops' clock and reset leaves
with their skew, hold and fanout, the crossing with the new bit at each reset and with a stopped clock, the scan flush
and the four-state check with the pool in place, and the kit update's banned list against the pool's mix. Rows 60 to
73 come from a fifth review of the same kind, of release 3.0's changes for the 160 MHz speed grade. It worked the
decision loop's new structure for each context class at a bitplane and a block boundary and with a stall in the cycle
of a late select, each new register stage against the credits, the ring depth and the reset of its domain, the skid
register under back-pressure, at ``tlast`` and across a core reset, the kit update's cost on the new loop, and the
status clear's spare paths at 6.25 ns. Each row gives the failing case, its severity, the fix now in the design and the
testbench run (``+test=`` name) or flow step that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - 1
     - The input ring's single port was counted twice. The distributor wrote one word per cycle while the reader had
       priority, and no ready signal crosses the strip, so a 100-word payload streamed into a decoding engine lost a
       word each time the prefetch ran dry.
     - high
     - Fixed slots on the ring port, writes on even cycles and reads on odd ones. The distributor sends at most one
       word every two cycles on the whole write bus.
     - ``workload``, ``large``, and assertions on the slot rule in the distributor and the ring port
   * - 2
     - The engine clock gate also stopped the ring write port, the ring SRAM clock and the credit receivers. After
       reset all engines are idle, so the first block was not written, and a credit returned during an output stall
       was lost and the engine did not wake up.
     - high
     - Only the decode units sit behind the engine gate. The ring port and its SRAM clock, the write-bus registers,
       the credit counters and the gate enable stay on the ungated branch.
     - The first block after reset in each run, ``backpressure``, ``stalls``
   * - 3
     - Truncation ended decoding before the payload was used up, and credits came back only as bytes were read. A
       2,000-byte block truncated after one bitplane left 876 bytes in the stream with ``s_axis_tready`` low for
       good, and smaller blocks leaked ring space.
     - high
     - At each block end the ring port moves its read pointer to the block's end and returns all of the block's
       credits. Words of the block that arrive later are dropped.
     - ``truncation``
   * - 4
     - The block size came from a register sampled when an engine started a block. Engines start out of stream
       order, so a 64 x 28 edge block and a 64 x 64 block queued on another engine could not both see their size.
     - high
     - Each header carries its block's size, GEOM only bounds it, and TRUNC is sampled when header word 1 is
       accepted.
     - ``geometry``, ``truncation``
   * - 5
     - For blocks of four rows or fewer the bitmap schedule prefetched the next bitplane's first rows before they
       were written back, and rows and columns outside a short or narrow block were read from an earlier block's
       bits. The decoder then lost step without any sign.
     - high
     - Rows and columns outside the block read as zero and are not accessed. Blocks of four rows or fewer stay in the
       cache. A row is read only after it has been written back, and a row not yet written back is copied from the
       cache.
     - ``geometry``
   * - 6
     - An early ``tlast`` left the engine waiting for bytes that did not come, or decoding the next block's bytes as
       its tail, and discarding up to the next ``tlast`` threw away the following good block.
     - medium
     - The distributor pads the ring with ``0xFFFFFFFF`` words up to the declared length, so the decoder reads a
       marker and ends in step with its credits. Extra words before a late ``tlast`` are discarded.
     - ``errors``
   * - 7
     - Both throughput figures left out the time between blocks. With 1.5 KB payloads each engine waited for input a
       quarter of the time while the loop figure still read 1000.
     - medium
     - The overall figure counts from the first accepted header to the last output word, the workload states its
       payload sizes, and the specification derives the payload size above which the rate falls (1,536 bytes with
       three engines).
     - ``workload`` figures, ``large``
   * - 8
     - The 0.3 ns loop margin at freeze was sized for the 12% wire capacitance only, but the ECO's cell replacements
       land on the same loop (a four-input multiplexer becomes two levels, about 0.13 ns).
     - medium
     - Before freeze, a trial of the ECO on the placed database must still show a non-negative loop slack at the
       slow corner.
     - ECO trial on the placed database, to be recorded in ``runs/`` before freeze
   * - 9
     - With three or five engines the middle of the north and south edges lies over an SRAM, whose blockage of Metal1
       to Metal4 makes pins there unreachable.
     - medium
     - Stream and output pins are placed by query within the centre column's span, between the SRAMs that flank it.
     - Floorplan check in CI
   * - 10
     - The MQ carry after ``0xFF``. In the bytes ``12 FF 85`` the top bit of ``0x85`` adds one to ``0x12FF``, and any
       ``0xFF`` followed by ``0x80`` to ``0x8F`` does the same. The carry can ripple over several bytes (in
       ``12 FF 7F FF 85`` it reaches ``0x12``). A decoder that takes the byte as seven plain bits, or stops the carry
       at the byte before the ``0xFF``, decodes wrongly from there on.
     - high
     - The unstuffer resolves the carry into the true-value bit stream ahead of the decision loop. It holds back the
       last byte that is not all ones and counts the ones after it until the carry is known.
     - ``carry``
   * - 11
     - A block with no decoded bitplane (length 0, or TRUNC above its top bitplane) gave the inverse transform no end
       mark, which left it waiting for the block.
     - high
     - Such a block gives one empty-block word with bitplane code 31 and ``tlast``.
     - ``truncation``, ``errors``
   * - 12
     - Engine assignment checked only payload room, so short blocks overran the engines' header storage and piled up
       on engine 0.
     - high
     - Two header credits per engine, and each block goes to the engine holding the fewest blocks.
     - ``short_blocks``
   * - 13
     - A core reset alone could lose the configuration while the registers still showed it, and a register reset
       alone could be captured by the core in the middle of a change.
     - high
     - Continuous crossing rounds resend the whole configuration after either reset, from a launch register that only
       changes between rounds, and ``s_axis_tready`` stays low until the core has the configuration.
     - ``core_reset``, ``reg_reset``
   * - 14
     - A handshake from a gated decode unit into ungated logic stayed asserted when the clock stopped, so the event
       was taken again in each cycle of the stop.
     - high
     - The ring port takes a word or a block release only with the engine gate open, and the packer's output valid
       flag and credit counter sit on the ungated clock and count a send only with the gate open.
     - ``stalls``, ``backpressure``, and assertions in the engine and the packer
   * - 15
     - The plan estimated 6,500 cells per engine and about 33,000 cells with four engines. The first synthesis gave
       13,211 cells per engine and 63,983 cells with four engines, twice the plan, mostly in the bitmap cache, the
       context table and the unstuffer.
     - high
     - NUM_ENGINES is 3, which comes nearest 33,000 cells (about 48,800 before scan). The peak rate falls to 420 M
       decisions per second, and the payload size above which the rate falls rises to 1,536 bytes.
     - First synthesis, recorded in ``runs/sizing.rst``
   * - 16
     - A block of 17 or more columns and two or more rows read its above words from the SRAM in its last decoded
       bitplane, which was not written back, so a 17 x 3 block with a single bitplane decoded row 1 against the
       earlier block's bits.
     - high
     - Every row of every decoded bitplane is written back; only the reads for the bitplane after the last are
       skipped.
     - Unit bench runs ``edges`` and ``planes`` with the bitmap SRAM read monitor; a copy without the last-plane
       write-back fails with "bitmap read of word 01, not written in this block"
   * - 17
     - The specification did not say when the next row's first words must be in the window, and with 17 columns the
       copy of row r's group 0 lands only in the row's last column.
     - medium
     - The views are read in the row's last column, and the step from the last group orders the 17-column copy; the
       specification states both deadlines.
     - Row-start assertion in the bitmap cache, ``edges +rate=2`` (17-column blocks at one decision per cycle)
   * - 18
     - The decision window said that width-1 blocks of more than four rows wait for the bitmap port, while the bitmap
       section gave more than six.
     - low
     - Both say more than six rows.
     - ``edges +rate=2``, which holds width-1 blocks of up to six rows to one decision per cycle
   * - 19
     - A read was said to follow its word's write by at least 16 cycles, but in a 17 x 1 block the gap is one cycle.
     - low
     - The text gives the one-cycle case; the order of write and read is kept by the port.
     - Bitmap SRAM read monitor in the unit bench
   * - 20
     - The shift rule of rows of one word did not serve blocks of one to three rows, so a 1 x 1 block with two
       bitplanes got a significance decision in place of a refinement.
     - low
     - A table gives the row shifts for heights 1 to 4.
     - ``edges`` (widths 1 to 3, heights 1 to 4, two to five bitplanes); a copy without the two-row copy fails it
   * - 21
     - The Units table and the clock gating section still described the old three-row cache.
     - low
     - Both updated, with the gates of each unit listed.
     - Synthesized netlist's clock gate count (``runs/sizing.rst``)
   * - 22
     - The block start of the context table was unstated, so a write-back pending from the previous block could
       override the reset of context 0.
     - low
     - At the block start the write-back register is cleared and context 0 is loaded at state 0, as the RTL did; the
       specification says so.
     - Assertion on the block start; a copy that never clears the write-back fails it
   * - 23
     - The Units table still gave each context its whole probability row.
     - low
     - Row updated.
     - None needed
   * - 24
     - A block release left the released block's words in the word register, the held word and the reads in flight,
       so the next block could start on a truncated block's leftover words.
     - high
     - The release empties the word register and the held word and cancels the reads in flight, as the RTL did; the
       specification says so, and that the unstuffer clears its state at the block start.
     - ``truncation``; a copy without the flush fails it (block 029 words differ)
   * - 25
     - The gap of 12 or 13 cycles between blocks did not follow from the ring port's and unstuffer's tables.
     - low
     - The gap is derived as 10 cycles, 11 or 12 when write-bus words delay the release or the first read.
     - None; the gap lies outside the decision windows
   * - 26
     - The Units table still described fixed slots and a 64-bit bit buffer.
     - low
     - Rows updated.
     - None needed
   * - 27
     - The merge example said that credits return four cycles after each grant; they return two cycles after it.
     - low
     - Text corrected.
     - ``edec_merge_tb`` replays the example cycle by cycle at ``m_axis``
   * - 28
     - The packer section said that only the decision ending a group waits for the output, while the engine gate
       stops every decision.
     - low
     - Every decision waits while the FIFO is full and no credit is left.
     - ``stalls``, ``backpressure``; engine assertions that no transfer is seen with the gate closed
   * - 29
     - The rule for when the output limits the rate missed two narrow engines next to the centre column.
     - low
     - The rule is the sum of 1/W over the engines above one word per cycle, and width 1 on engine 0.
     - ``edec_merge_tb`` rates (one word per cycle on engines 1 and 2, two in three on engine 0)
   * - 30
     - The clock gate count left out the new register gates.
     - low
     - 122 gates, listed by unit.
     - Synthesized netlist's clock gate count
   * - 31
     - The interface still promised an answer at the next edge, while snapshot reads now wait for an open round, and
       not at all while ``clk`` is stopped.
     - medium
     - The interface gives the wait (up to three extra cycles) and the need for a running ``clk``.
     - ``edec_crossing_tb`` (889 reads, longest answer 4 edges)
   * - 32
     - The rule for setting CFG_CURRENT at a round end was not given; set at every round end it would show a write as
       applied while the core still held the old TRUNC.
     - medium
     - A write at or after the round-start edge marks the round stale, as the RTL did; the specification gives it
       with an example.
     - ``edec_crossing_tb`` writes TRUNC at 12 phases of a round; a copy that sets CFG_CURRENT at every round end
       fails it
   * - 33
     - The interface said that no round completes during a core reset, while the crossing ends the open round without
       a capture.
     - low
     - The interface states the cut round and that CFG_CURRENT can rise during the reset.
     - ``edec_crossing_tb`` core resets at every edge of a round and short ones after a round end, with the outcome at
       each round end checked
   * - 34
     - The interface gave a round as 0.3 to 0.4 us, the specification 6 to 8 register cycles.
     - low
     - 0.24 to 0.32 us.
     - None needed
   * - 35
     - The interface gave the engine choice on the engines' own state, while the distributor sees a release or ring
       read of engine e in its counts only 2 + h cycles later (h = 0 for engines 1 and 2, 1 for engines 0 and 3).
       With engines 0 and 1 releasing in the same cycle c, a header word 1 checked in cycle c + 2 went to engine 1,
       where the stated rule gave engine 0, and a reference model of the interface chose the wrong engine.
     - medium
     - Both documents give the rule on the distributor's counts, with the cycle from which an engine's release,
       read or drop counts and the cycles of the check and the choice. The RTL is unchanged.
     - ``edec_crossing_tb`` compares the distributor's counts with the engines' credit events in every cycle (865,156
       comparisons) and checks each choice against the rule on the counts of the cycle before (306 choices). A
       delay one cycle shorter fails it with 921 errors, a rule without the fewest-blocks preference with 31
   * - 36
     - A register reset while ``clk`` was stopped between the core's request synchronizer and its capture left that
       capture owed. After the restart its acknowledge could end the first round after the reset, and a restart at
       that round's start made the capture sample the launch register while it loaded.
     - medium
     - Neither reset alone touches the crossing's handshake (specification, section Handshake reset), so the round
       stays open through a register reset and the owed capture answers it whenever ``clk`` restarts, at any rate.
       Every capture takes a launch register that only a later round start changes, with the ENABLE that the reset
       clears.
     - ``edec_crossing_tb``, 120 register resets with the capture owed and ``clk`` restarted at 140, 50 and 10 MHz
       around the first five ``reg_clk`` edges after the reset, with checks that no capture comes within 1 ns of a
       launch register change and that CFG_CURRENT never reads 1 while the core's configuration differs from the
       registers. A copy whose register reset presets the register side's half of the handshake fails it at 10 MHz
       (``make crossing-bench-fails``)
   * - 37
     - Both documents said that no round starts during a core reset, while a round whose low acknowledge the register
       side had already seen at the assertion still starts.
     - low
     - The rounds go on during a core reset, and every round that ends while it lasts ends without a copy
       (specification, section Core reset alone).
     - ``edec_crossing_tb`` core resets at every edge of a round (238 resets), with the check that no copy is taken
       during the reset
   * - 38
     - The outcome of a write whose flag reaches the crossing at the round-end edge (a write at R3) was not stated.
       Were the set to win there, CFG_CURRENT would read 1 while the core still held the old value.
     - low
     - The flag marks the round that ends, because the clear has priority, as the RTL did. The specification says so,
       with writes at R3 and R4 in its example.
     - ``edec_crossing_tb`` writes TRUNC at R3 and R4 among its phases and checks CFG_CURRENT after every round end
       that sees a write flag (43 of them). A copy in which the set wins fails it with 24 such ends
   * - 39
     - The crossing's figures left out their conditions: a round given as 6 to 8 ``clk`` cycles, two rounds as
       under 20 ``reg_clk`` cycles for any clocks, and the 15-cycle bound after a restart given for an open round.
       The floorplan counted engines 0 and 3 as two tiles from the centre column, the credit round trip as one.
     - low
     - The interface gives the round in ``reg_clk`` cycles with the core's share in ``clk`` cycles, two rounds as
       under 20 cycles with the nominal clocks and up to 28 while ``clk`` is at least as fast as ``reg_clk``, and the
       restart bound with the case that reaches it. The floorplan counts h = 1.
     - None needed
   * - 40
     - The interface said that a waiting block takes at most four more words, which a testbench could read as four or
       five, depending on whether header word 1 or the port register counts.
     - low
     - Header word 1 leaves the buffer when it is checked, so exactly four words after it are taken while no engine
       qualifies, as far as the source offers them. Both documents say so.
     - ``edec_crossing_tb`` fills every ring and counts 4 words taken after the waiting block's header word 1. A copy
       whose buffer stops at three words fails it
   * - 41
     - The documents did not say what the decoder, the context table and the packer do in the cycle that loads the
       code register, which selects the same shift choice as an LPS decision.
     - low
     - The specification states that A is set to ``0x8000`` directly, that the choice only drops the 15 bits, and
       that no context is updated, no bit is packed and nothing is counted in that cycle, as the RTL does.
     - Every block decoded by ``make engine-bench`` and the top-level bench, and the context table's assertion on the
       block start
   * - 42
     - Engine 3's status and the performance events that the crossing counts cross the whole strip to the west
       column, and the core configuration crosses to the centre column, while the clock plan kept only the skew
       between neighbouring taps small and gave the west column no tap. The documents did not say whether these
       lines were staged, nor how far a snapshot lags each engine.
     - medium
     - The clock trunk has a tap for the west column at the same depth as the others, and the link stages, which
       carry an engine's name but sit along the way, hang on the nearest tap. The specification gives the status
       stages (0, 1, 3 and 4 cycles for engines 0 to 3), the lag that they give a snapshot, and the unstaged buses,
       which sign-off times as single-cycle paths with the skew between their taps.
     - Sign-off's slack and clocks checks of the recorded run, and the cross-strip rows of the placement report and
       the integration figures (``runs/runs.rst``)
   * - 43
     - The only measured block rate came from three engines (2,630 decisions per 1,000 cycles), and the throughput
       section still explained it by three engines.
     - medium
     - The workload runs two 64 x 64 blocks on each of four engines and prints the block rate, 3,889 decisions per
       1,000 cycles. The specification gives it with the split of the 2.8% of engine cycles without a decision.
     - ``workload``, which fails if any engine decodes for less than half of the run
   * - 44
     - The clock gate counts were those of three engines: 12 merger gates, 2 in the crossing, 162 in all, and five
       gates for each engine against the 36 of the table.
     - low
     - 163 gates: 36 in each engine, 16 in the merger and 3 in the crossing.
     - The floorplan and scan check, which counts the clock gates (163) and their test enable
   * - 45
     - The outline and the crossing's share were sized from a netlist without the register side's status copy.
     - low
     - The outline was derived again from the four-engine scan netlist with the copy (7,986 flip-flops, 1,036,136
       um2 with the SRAMs): core 2,975.52 x 744.66 um, die 2.30 mm2, within the 2.44 mm2 limit.
     - The floorplan check, and sign-off's goals on die area and aspect
   * - 46
     - The loop margin still priced a four-input multiplexer on the shift, which the one-hot choice replaces.
     - low
     - The margin is given for the AND-OR selection, with a four-input multiplexer only where synthesis still maps
       one.
     - ``make eco``, whose log lists the banned cells replaced (no ``sg13g2_mux4_1``), and the loop slack of
       ``edec_eco`` at sign-off
   * - 47
     - A ring word held across write-bus slots relies on the SRAM keeping ``A_DOUT`` through cycles without a read.
     - low
     - Unchanged, and listed as open in the README: the kit's model and its data sheet's timing diagram show the
       output held, and an assertion in the ring port checks it in every RTL run.
     - The ring port's assertion in every bench run; no silicon or transistor-level check
   * - 48
     - The four flip-flops that the metal-only ECO adds stayed off the scan chains with their scan inputs tied low, so
       a stuck-at fault on the registered clear or on the select of a new ``mux2`` passed the scan flush and the
       four-state check and no scan pattern could find it, against the full scan that the design has everywhere else.
     - high
     - The ECO stitches each new flip-flop into a chain of its own clock in metal alone: scan enable from a leaf of the
       ``scan_en`` tree with room, scan data from the nearest chain flip-flop of the same clock, and that flip-flop's
       old successor fed from the new output. The level writes its own chain listing.
     - ``make meco-scan-flush`` on the ECO netlist with that listing, ``meco-scan-flush-fails`` on the listing of
       ``edec_eco``, and shift-mode timing of ``edec_meco`` at sign-off
   * - 49
     - After a register reset, a clear acknowledged before the first copy is carried only by the second round, so
       cleared values can be read 18 ``reg_clk`` cycles after the acknowledge, against the bound of 17 (24 against 22
       with late synchronizers).
     - medium
     - Every round start loads the launch register, also the first after a register reset, so a clear written after
       the reset rides the first round that starts after its acknowledge and the ordinary bound holds (interface
       specification, section Stream error clear).
     - ``clear_resets`` (a clear as the first access after a register reset, read against the bound)
   * - 50
     - The plan clocked a new flip-flop from the leaf that feeds the capture clock gate's input, about three stage
       delays ahead of the flip-flops' leaves, which left little hold margin into the error registers and delayed the
       gate of 375 flip-flops.
     - medium
     - The ECO takes a clock leaf only among those that feed flip-flops of the same tree, nearest first, and prints
       each new flip-flop's clock arrival against its nearest existing flip-flop and the hold slack at fast of every
       new path.
     - The ``MECO:`` lines of ``make meco``, and hold of ``edec_meco`` at sign-off
   * - 51
     - The reach was counted to the nearest cluster, but the change empties the nearest clusters, and each gate put
       into a D path adds twice its distance to the spare as wire on a path whose slack the plan took from release
       2.0.
     - medium
     - The ECO maps the gates in front of the tightest registers first and reports the distance of every gate to its
       spare and the setup slack at slow of every new path, measured on the release 2.1 database.
     - The ``MECO:`` lines of ``make meco``, and setup of ``edec_meco`` at sign-off
   * - 52
     - Positions, leaf loads and slacks of the budget came from the release 2.0 database, which has no spares, and
       adding the pool changes the frozen level's scripts.
     - medium
     - The pool belongs to the frozen level of release 2.1, which is signed off again at ``edec`` and ``edec_eco``
       before the metal-only ECO; release 2.0 stays buildable from its commit. The budget gives rules and counts by
       kind, and the measured mapping is recorded with the ECO's run.
     - The recorded sign-off of release 2.1 at the three levels
   * - 53
     - A long rewired net can break the antenna rule, and a metal-only ECO may add no diode.
     - medium
     - Each cluster holds an ``sg13g2_antennanp``, and the ECO's route cures antenna violations with metal bridges
       first and a spare diode second.
     - The antenna check of ``edec_meco`` at sign-off
   * - 54
     - The outcome of an error against a clear was given only in core cycles, which the host cannot see, so a
       testbench had to invent a tolerance.
     - medium
     - The interface states the window in port terms: an error whose word is accepted between the acknowledge and the
       read bound may fall on either side, and the count read before the clear took effect plus the count after it
       equals the errors sent.
     - ``status_clear`` and ``clear_cycle``, which check that every error is counted exactly once
   * - 55
     - The leaf rule allowed two new sinks on a reset leaf with 7 loads, 9 in all, over the fanout limit of 8.
     - low
     - A leaf that takes n new sinks must have at most 8 - n loads before the change.
     - Fanout of ``edec_meco`` at sign-off (electrical)
   * - 56
     - The error registers' location was given two ways, 1,000 um apart.
     - low
     - Given once, from the placement of release 2.1: beside the status snapshot at the west end of engine 0's tile.
     - The mapping of ``make meco``, whose count gates come from the clusters of engine 0 and the west column
   * - 57
     - "A read of 0 shows that the clear was taken" fails when a register reset drops the clear, since reads return
       0 until the first copy.
     - low
     - "A read of 0 with STALE at 0".
     - ``clear_resets`` (a clear dropped by a register reset)
   * - 58
     - The fallback for the launch clock needed a ninth ``mux2`` that the budget did not hold.
     - low
     - The launch clock gate's leaf is the first choice, and the fallback takes a ``mux2`` from the nearest cluster
       with one free.
     - The mapping of ``make meco``, which takes the launch clock gate's leaf
   * - 59
     - Two cell counts of the same block were quoted from different runs.
     - low
     - Counts are quoted from one run, the 34,942 cells of release 2.0's recorded sign-off.
     - None (text)
   * - 60
     - When the next candidate was both the context in use and the context in the write-back register, as whenever
       one context decides three times in a row (context 0 at the start of a top bitplane), both bypasses were
       enabled and the read ORed the rows of two states, a Qe of ``0x3C01`` that belongs to no state.
     - high
     - The same-context bypass takes priority. The write-back register's row joins the read only when its context is
       not the one in use, and the stored rows of both contexts are masked.
     - The context table's assertion that the row in use equals the row that its context holds, in every bench run
       (``make bench``, ``make engine-bench``)
   * - 61
     - The same-context bypass puts the update kind's select and the read's OR after the decision, so the statement
       that the decision only selects finished rows was false, and the path from the current row into the current
       row and into the write-back register had no budget at 6.25 ns.
     - high
     - The specification states it as a loop path and lists it in the budget at 6.25 ns with its release 2.1 figures.
       The flat one-hot selection proposed was not made, because the placed loop, whose figure includes these
       endpoints, kept +0.864 ns and +0.714 ns in the kit trial (commit 315c806).
     - Placed loop slack and the kit trial (``make layout-place``, ``make eco-trial``), and sign-off slack at
       ``edec_g160``, recorded run of release 3.0
   * - 62
     - All contexts took their data from the write-back register, so a block start loaded the last row of the block
       before into every context, and the next block's first decision in any context but 0 read a wrong Qe while
       every check of the table still passed.
     - medium
     - One shared 25-bit select at the write-back register's output gives the row of state 0 with MPS 0 at a block
       start, when every context's gate opens.
     - The comparison with the reference model in the top-level bench, whose workload decodes two blocks on each
       engine (``make bench``). The table's assertions would not see a wrong start row, as the specification notes.
   * - 63
     - By the specification's own estimate the kit update cost the loop 0.31 ns against a margin of 0.3 ns, and the
       acceptance rules disagreed: a non-negative placed kit trial in one section, within 5% of the period in another.
     - medium
     - One criterion: placed slack and the placed kit trial each within about 5% of the period (-0.31 ns or better)
       before routing, and no negative setup slack at sign-off with the kit update. The cost is measured instead of
       estimated, 0.150 ns on the placed loop (+0.864 to +0.714 ns, commit 315c806). No don't-use setting for the
       four-input cells was added.
     - Placed loop slack and the kit trial (``make layout-place``, ``make eco-trial``), and sign-off slack at
       ``edec_eco``, ``edec_meco`` and ``edec_g160``, recorded run of release 3.0
   * - 64
     - The merger's waiting flags had no stated reset. A flag set before a core reset survived it, because a grant
       during the reset wrapped the empty buffer's count to 7, and after the release the merger sent stale words and
       returned credits that no packer had spent.
     - medium
     - ``rst_n`` clears the waiting flags, the last grant, the credit register, the skid register's word and valid
       flag and the output register, as the specification and the interface now state.
     - Merger bench, core reset with the skid full and words in the landing buffers: waiting flags clear during the
       reset, no word after the release before a new send, never more than four credits (``make merge-bench``)
   * - 65
     - The error registers were placed in the centre column in one section and beside the status snapshot in
       another, 1.3 mm apart, and the clear's wire, the spare rules and the ECO's budget depended on which held.
     - medium
     - Given once, from the integrated layout of commit 61edbad: the flag, ERR_COUNT and ERR_INFO at the west end of
       engine 0's tile beside the snapshot, the error record between them and the parser, which placement draws west
       into the tiles of engines 0 and 1. The long wires lie on the stream input and after the error record, and
       ``core_error_clear`` takes a spare 19 um from its pins. Placement needed no group of its own for this.
     - Floorplan check, 150 um rule for every error register (``make check-floorplan``), the distances of the mapping
       in ``make meco``, and sign-off slack at ``edec_g160``, recorded run of release 3.0
   * - 66
     - Moving three count bits to an ``and2`` on the inverted clear gave that net 9 loads on one ``inv_1``, over
       the fan-out limit of 8.
     - low
     - The ECO hangs a load beyond 8 on a copy of the same value with room: a buffered copy of the clear for the
       ``nor2b`` cells and two buffers of the complement for the ``and2`` cells (4 flip-flops and 40 gates in the run
       of 61edbad).
     - ``make meco`` (fanout check of the whole block)
   * - 67
     - Release 2.1's loop slack was quoted as +1.135 / +0.671 ns and as +0.953 / +0.672 ns, which implied a kit cost
       of 0.46 ns against the 0.28 ns measured.
     - low
     - One path with both figures, the candidate path at +0.953 / +0.672 ns (recorded run of 99df7d5). The +1.135 ns
       belong to the window path at ``edec``.
     - None (text)
   * - 68
     - The port budget was given as about 2.8 ns for both ports in one place and as 3.15 and 2.85 ns in the
       specification.
     - low
     - The specification's figures stand: 6.25 - 0.2 - 2.9 = 3.15 ns for the stream input and 6.25 - 0.2 - 3.2 =
       2.85 ns for ``m_axis_tready`` and the output. The 2.8 ns was a round figure of the tighter one.
     - Port timing in sign-off at ``edec_g160``, recorded run of release 3.0
   * - 69
     - The crossing bounds were said to be one period less the setup uncertainty, which gives 6.05 and 6.94 ns, so the
       7.0 ns bound does not follow the rule.
     - low
     - Both are stated as round figures below one core period. The grade's 6.0 ns also lies below 6.05 ns, and the
       140 MHz levels keep 7.0 ns as their limits fix it. The shift constraints use 6.0 ns for both products.
     - Crossing and reset bounds in sign-off at the four levels, recorded run of release 3.0
   * - 70
     - The units table still gave 600 cells for the context table, which holds 661 flip-flops in release 3.0.
     - low
     - The table is marked as the first estimates, the context table's row gives its 661 flip-flops, and the sizing
       record gives the cells by unit.
     - The sizing record's table of release 3.0
   * - 71
     - The statement that ``m_axis_tready`` steers only two registers left out BLOCKS_OUT. Counting at the grant would
       count a block whose ``tlast`` word still waits in the skid register.
     - low
     - A registered transfer flag (``m_axis_tvalid & m_axis_tready & m_axis_tlast``) feeds BLOCKS_OUT one cycle
       later. ``m_axis_tready`` reaches it and the skid register's gate enable, both listed with their slacks
       (+0.849 and +1.044 ns at ``edec_g160``, integrated sign-off of 61edbad).
     - Merger bench, BLOCKS_OUT against the blocks seen, with stalls at ``tlast`` (``make merge-bench``), and sign-off
       slack at ``edec_g160``, recorded run of release 3.0
   * - 72
     - The packer's FIFO tail entry and count and the bitmap SRAM wrapper's write data end loop paths, but were in
       neither the loop's list nor the table at 6.25 ns.
     - low
     - Both are listed, with their release 2.1 figures (+1.910 / +1.789, +1.844 / +1.675 and +1.654 / +1.486 ns at
       7.14 ns).
     - Sign-off slack at ``edec_g160``, recorded run of release 3.0
   * - 73
     - The distributor path said to miss the synthesis estimate at 7.14 ns matched no path of the specification.
     - low
     - Named: the input buffer's read pointer into ERR_COUNT, which missed by 0.13 ns at commit 30ac396 (sizing
       record). The error record closes it: +0.875 ns into the record and +1.271 ns into the error registers at
       ``edec_g160`` (integrated sign-off of 61edbad).
     - Synthesis estimate (``make synth``), and sign-off slack at ``edec_g160``, recorded run of release 3.0
