=============================
Zebrafinch-EDEC specification
=============================

Zebrafinch-EDEC is the entropy decoder of a scalable wavelet video decoder chip in IHP SG13G2. It sits between
the stream front end, which delivers compressed code blocks, and the inverse wavelet transform, which takes the
decoded coefficient bits. Each subband is tiled into code blocks of at most 64 x 64 coefficients so that the
context state of a block fits on chip. A block is coded bitplane by bitplane from its top bitplane down, in scanline
order, with a binary arithmetic coder whose contexts come from the significance and sign of the neighbouring
coefficients. The method follows "A Hardware Entropy Decoder for Scalable Video" (Eeckhaut), Sections II and III,
and the arithmetic decoder is the MQ decoder of ISO/IEC 15444-1, Annex C.

Viewers on thin links receive fewer bitplanes, and the chip reconstructs each picture only to the quality it
delivers. The block therefore decodes each code block from its top bitplane down to a programmed truncation
bitplane and stops there. Bitplanes below that point would cost decode time for bits that the inverse transform
does not use, and a front end serving a thin link may not deliver their bytes at all. Because each bitplane refines
the ones above it, a truncated decode gives the first words of a full decode unchanged.

A distributor parses the code-block headers on the 32-bit AXI4-Stream input at the north edge and hands each block to
one of NUM_ENGINES decode engines. NUM_ENGINES may be 3 to 5, and the block is built with 3 (see `Units`_). An engine
keeps the compressed bytes in an input ring (a 256x32 SRAM), decodes one binary decision per cycle, keeps the block's
significance and sign bitmaps in a second 256x32 SRAM, and packs the decoded bits into one word per 16 coefficients and
bitplane. A merger sends these words on a 32-bit AXI4-Stream at the south edge, tagged with the block, the bitplane and
the position. A register port on a separate clock sets the truncation bitplane, the nominal block size and the enable,
and reads status. The core clock runs at 140 MHz, so the three engines decode up to 420 M decisions per second.

The ports, the bit layout of the words and registers, and the rules seen at the ports are given in the interface
specification. This document explains how the block produces that behaviour and how it is built.

Units
=====

Each module sits in a file of the same name under ``rtl/``. The cell counts in the table are the plan's estimates
before scan, for a design of about 33,000 cells with four engines.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Module
     - Function
     - Plan (cells, estimate)
   * - ``edec_top``
     - Instances, tile order, pipeline stages between tiles, scan ports
     -
   * - ``edec_regs``
     - Register file and register port handshake (``reg_clk``)
     - 1,000
   * - ``edec_cfg_sync``
     - Configuration and status crossing between the two clocks
     - 400
   * - ``edec_reset_sync``, ``edec_sync``
     - Wrappers for the reset synchronizer (with test bypass) and the two-stage synchronizer
     - small
   * - ``edec_clock_gate``, ``edec_sram``
     - Wrappers for the clock gate cell ``sg13g2_slgcp_1`` and the SRAM ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - small
   * - ``edec_pipe``
     - Register stage on the long buses between tiles
     - small
   * - ``edec_distributor``
     - Input buffer, header parser, engine assignment, credits, ring write bus
     - 2,000
   * - ``edec_engine`` (each)
     - One decode engine, made of the eight units below
     - 6,500
   * - ``edec_inbuf``
     - Input ring port with fixed slots, block release, two-word prefetch, header slots
     - 500
   * - ``edec_unstuff``
     - Bytes to true-value bit stream, carry hold-back and marker handling, 64-bit bit buffer
     - 700
   * - ``edec_mqdec``
     - Arithmetic decoder loop (A, Chigh, state update, renormalization)
     - 1,800
   * - ``edec_ctx_table``
     - 24 adaptive contexts, each with its probability row, and the two bypasses
     - 600
   * - ``edec_ctxsel``
     - Neighbour counts and the two candidate contexts of the next decision
     - 900
   * - ``edec_bitmap``
     - Three-row bitmap cache with a four-word prefetch queue, and the bitmap SRAM schedule
     - 1,400
   * - ``edec_sequencer``
     - Bitplane, row and column counters, truncation, block start and end
     - 300
   * - ``edec_packer``
     - Group assembly, two-entry output FIFO and output credits
     - 300
   * - ``edec_merger``
     - Four-entry landing buffers, round-robin merge, AXI4-Stream output stage
     - 1,500

The first synthesis of the full RTL counted 13,211 cells per engine, twice the estimate, and 63,983 cells with four
engines (``runs/sizing.rst``). Most of the difference lies in the engine. The bitmap cache keeps four rows of 64
significance and sign bits in flip-flops, the context table keeps the whole probability row of each context so that no
table lookup sits in the decision loop, and the unstuffer holds a 64-bit bit buffer with the carry hold-back. The
merger's landing buffers and the status snapshot, which is held on both sides of the crossing, make up most of the
rest.

NUM_ENGINES is therefore 3, the count that comes nearest 33,000 cells. With three engines synthesis gives about 48,800
cells and 8,900 flip-flops before scan, and the block has six SRAMs (``runs/sizing.rst``). The loop still completes
one decision per cycle in each engine, and the peak rate falls to 420 M decisions per second (see `Throughput`_). After scan,
clock tree and hold repair the routed block holds 56,585 placed cells in 988,676 um2 (``runs/runs.rst``).

Normal operation
================

Stream format
-------------

Each code block arrives as two header words followed by its payload, and ``s_axis_tlast`` marks its last word.
Header word 0 carries a sync pattern (``0xEDC``), the block's 12-bit tag and its top bitplane (0 to 30). Header
word 1 carries the block's width and height (1 to 64 each, coded as size minus one) and the payload length in bytes
(0 to 65,535). Blocks at subband edges are narrower or shorter than the nominal size, so each header carries the
size of its block. The nominal size in the GEOM register is only an upper bound, and a larger header is a
stream error. The payload follows in ceil(length/4) words, first byte in ``tdata[31:24]``.

Engine assignment
-----------------

The distributor takes the stream through a port register into a four-word input buffer and parses the headers from
there. It keeps two kinds of credit for each engine. Header credits count the engine's free header slots (two, one for
the block being decoded and one for a block waiting). Word credits count the free words of the engine's 256-word input
ring. Each engine returns both as it releases blocks and reads words.

When header word 1 has been checked, the block needs ceil(length/4) ring words, or the whole ring (256 free words) if
the payload is longer than 1 KB (1,024 bytes). It is assigned to the engine that holds the fewest blocks among the
engines with a free header slot and enough free ring words. Ties go to the lowest engine number. While no engine
qualifies, the parser waits and the input buffer fills. ``s_axis_tready`` comes from a flip-flop whose next value
allows for the words already on their way, so it falls in time and the buffer never overflows.
Counting blocks rather than bytes spreads short blocks over all engines. An assignment by ring room alone sent all
short blocks to engine 0 and overran its two header slots.

TRUNC and the size check against GEOM are taken from the core's copies with each word as it enters the input buffer.
A block therefore keeps the values of the cycle in which its header word 1 was accepted, even when a register write
reaches the core while the block still waits in the buffer.

The distributor then sends the engine two header words and the payload. Header word A is
``{tag[11:0], top[4:0], trunc[4:0], 10'b0}`` (tag in bits 31 to 20, top in 19 to 15, trunc in 14 to 10), where
trunc is the copy of TRUNC taken with header word 1. Header word B is the stream's header word 1 unchanged. The write
bus runs from the centre column along the strip, with one register stage in each engine tile that it crosses. The
distributor issues at most one word every two cycles on the whole bus, whichever engine it is for, which matches the
ring's write slots, so no ready signal crosses the strip. The parser serves one block at a time, so a rule per engine
would not be faster, and the input accepts a payload at one word every two cycles (280 MB/s at 140 MHz).

Input ring
----------

The input ring is a single-port 256x32 SRAM with fixed slots: writes on even cycles and reads on odd cycles, as counted
by a phase bit in the ring port. A word arriving from the write bus waits at most one cycle in a landing register for
its slot. Read data returns three cycles after the request (SRAM_READ_LATENCY = 3). The SRAM wrapper registers the
request at the macro's pins, the macro reads at the following edge, and ``A_DOUT`` is captured in flip-flops at the
macro's pins one edge later. The ring port keeps two words prefetched for the unstuffer, counting the reads in flight.
The unstuffer converts one byte per cycle and so takes at most one word every four cycles, and the read slots always
suffice.

The ring port returns one word credit for each word it reads. When a block ends, for any reason (its truncation
bitplane is done, its truncation bitplane lies above its top bitplane, or its length is 0), the ring port moves the
read pointer to the block's end and returns the credits of all words of the block not yet read. Words of that block
that arrive later, such as the rest of a long payload or the padding after an early ``tlast``, are dropped at the
ring port and their credits are returned at once. Without this release the payload bytes below the truncation
bitplane would not be freed, and the input would stall. The release is taken in a read slot, so that no payload
write races it, and the reads of the next block start after it.

Unstuffer and the bit stream
----------------------------

The decoder consumes the true value of the byte stream as a plain sequence of bits. The unstuffer forms it as
follows:

* Bytes are concatenated, most significant bit first.
* A byte at or below ``0x8F`` that follows an ``0xFF`` contributes only its 7 low bits. Its top bit is a carry,
  which is added to the bits before it. The carry turns the ``0xFF`` into ``0x00`` and carries on into the earlier
  bits.
* An ``0xFF`` followed by a byte above ``0x8F`` is a marker. From that ``0xFF`` on, the bit stream is all ones, and
  the unstuffer reads no further words of the block.
* Bytes past the declared payload length, including the unused bytes of the last payload word, read as ``0xFF``, so
  the bit stream always ends in ones.

For example, the bytes ``12 FF 85`` give the 16 bits ``0x1300`` followed by ``0000101``. The top bit of ``0x85`` adds
one to ``0x12FF``. The bytes ``12 FF 90`` give ``0x12`` followed by ones, because ``FF 90`` is a marker.

A carry can ripple over several bytes, because an ``0xFF`` and a ``0x7F`` after an ``0xFF`` are both all ones. In the
bytes ``12 FF 7F FF 85`` the top bit of ``0x85`` passes through the 23 ones of ``FF 7F FF`` and adds one to ``0x12``, so
they give ``0x13``, 23 zeros and ``0000101``. Such chains occur in coded data.

The carry is resolved in the unstuffer, ahead of the decision loop, so the loop sees only plain bits and never adds.
The unstuffer holds back the last byte that is not all ones, with a count of the one bits after it, until it reads the
next byte that is not all ones. A carry then adds one to the held byte, which cannot overflow, and turns the counted
ones into zeros, over any number of bytes. Without a carry the held bits are released unchanged. The next byte is
normally read in the next cycle, so the hold delays the bits by a byte and costs no rate.

The unstuffer converts one byte per cycle and puts the resolved bits into its 64-bit bit buffer while the buffer has
room for a byte. The decoder's next 15 bits are kept aligned in a register of their own, so that they are ready at
the start of each cycle, and the buffer itself is shifted by each decision one cycle late. A decision uses one bit
per renormalization shift, at most 15, and needs 15 bits in the buffer before it starts. Coded data averages well
below one bit per decision, so the loop waits for input only when a burst of long renormalizations uses the bits
faster than they arrive. A run of all-ones bytes gives no bits until it is resolved, and then drains at 8 bits per
cycle while no byte is read, so a payload dense in ``0xFF`` bytes, which the encoder does not produce, can also make
the loop wait.

Arithmetic decoder
------------------

The decoder is the MQ decoder of ISO/IEC 15444-1, Annex C, stated on the plain bit stream above. It uses the
47-entry probability table of that annex (Qe, NMPS, NLPS and SWITCH for each state), a 16-bit interval register A
and a 16-bit code register Chigh. At the start of a block, A is ``0x8000`` and Chigh is a 0 followed by the first 15
bits of the bit stream. A decision with a context whose state index is I and whose more probable symbol is MPS gives
the decision D as follows, with q = Qe(I) taken before the state is updated::

    A = A - q
    if Chigh < q:                      # LPS exchange
        if A < q:  D = MPS;      I = NMPS(I)
        else:      D = 1 - MPS;  if SWITCH(I): MPS = 1 - MPS;  I = NLPS(I)
        A = q
        renormalize
    else:
        Chigh = Chigh - q
        if A < 0x8000:                 # MPS exchange
            if A < q:  D = 1 - MPS;  if SWITCH(I): MPS = 1 - MPS;  I = NLPS(I)
            else:      D = MPS;      I = NMPS(I)
            renormalize
        else:
            D = MPS

To renormalize, A and Chigh are shifted left together until A is at least ``0x8000``. Each shift brings the next bit of
the bit stream into bit 0 of Chigh. This is the Annex C decoder with its byte input (BYTEIN) replaced by the plain bit
stream, in the form that common software decoders use. The reference model compares it with a literal Annex C decoder,
byte input and carry addition included, on all streams that its encoder makes.

Context model
-------------

A block of width W and height H has coefficients (r, c) with 0 <= r < H and 0 <= c < W. Each coefficient has a
significance bit and a sign bit, both 0 at the start of the block. The bitplanes are decoded from the top bitplane
down to the truncation bitplane inclusive, and within each bitplane rows 0 to H-1 and columns 0 to W-1 in scanline
order. For each coefficient:

* If it is not yet significant, a significance decision gives its magnitude bit. If that bit is 1, a sign decision
  follows, whose value is the sign (1 for negative). The coefficient then becomes significant, and its sign bit is
  sent in this bitplane.
* If it is already significant, a refinement decision gives its magnitude bit.

The context of each decision comes from the eight neighbours of (r, c). A neighbour outside the block counts as not
significant. nsig is the number of significant neighbours, nneg the number of significant and negative ones, and
npos = nsig - nneg. A neighbour is seen as it stands at the time of the decision. Neighbours already visited in this
bitplane (the three in row r-1 and the one at (r, c-1)) show this bitplane's update, and the other four show the
state left by earlier bitplanes. As in the reference paper, Section II, only these two bitmaps are kept per block.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Contexts
     - Decision
     - Context index
   * - 0 to 8
     - Significance
     - min(nsig, 8)
   * - 9 to 17
     - Sign
     - 9 + 3 * min(npos, 2) + min(nneg, 2)
   * - 18 to 23
     - Refinement
     - 18 + min(nsig, 5)

Each of the 24 contexts holds a state index (0 to 46) and an MPS bit. All are (0, 0) at the start of a block, and
they are not reset between bitplanes.

Decision loop
-------------

The decision loop is the design's critical path. The value of decision n decides the context of decision n+1, which
selects the probability state that decision n+1 needs. Following the reference paper, Section III, the loop is
broken by speculation, and one decision completes in each cycle:

* While decision n is computed, the context selector forms both candidate contexts of decision n+1, one for each
  value of decision n. A significance decision of 1 is followed by a sign decision of the same coefficient, and any
  other outcome moves on to the next coefficient, whose neighbour counts may include the coefficient just decided.
  The counts of the neighbours other than the current coefficient are formed a cycle ahead.
* The context table keeps the whole probability row of each context in flip-flops (Qe, its LPS shift, the MPS bit
  and the state index) and reads the rows of both candidates directly. At the end of the cycle, decision n selects
  one candidate, so the loop itself contains no context computation or table lookup.
* The next rows of the context in use (after NMPS, or after NLPS and SWITCH) are looked up from its registered state
  index while decision n is computed, and the decision only selects one of them. The table is written with it one
  cycle later, from a register.
* If a candidate is the context that decision n is updating, the same-context bypass supplies the updated row in
  place of the stored one. A second bypass covers the row that still waits to be written.
* Renormalization is driven by tables, not counted. On the MPS path the shift is 0, 1 or 2 bits (A - Qe is at least
  ``0x29FF``). On the LPS path A becomes Qe, so the shift is a property of the state and is stored with the table row.
  The loop selects one of these four shifts and does not count leading zeros.

The path through the loop inside one cycle is the 16-bit subtraction and the comparisons with Qe, the exchange
decision, the selection of the next candidate, and the shift of A and Chigh.

Between blocks an engine makes no decision for 12 or 13 cycles when the next block already waits in its ring. The ring
port releases the finished block in a read slot and reads the first word of the next one, which returns three cycles
later, and the unstuffer then needs about six cycles for the 15 bits of Chigh and the 15 bits of the first decision.
These cycles lie outside the blocks' decision windows counted by PERF_CYCLES, and at 24,576 or more cycles per 64 x 64
block they do not lower the rate.

Bitmap memory
-------------

The bitmap SRAM holds the significance and sign bitmaps of one 64 x 64 block. The word at address
``{row[5:0], quarter[1:0]}`` holds the 16 significance bits of that row and quarter in bits 15 to 0 and the 16
matching sign bits in bits 31 to 16, so one word covers one output group.

A coefficient's context needs three rows, so the bitmap cache holds three rows of 64 columns in flip-flops and a
prefetch queue of four words:

* row r-1, already updated in this bitplane,
* row r, being updated,
* row r+1, as left by the previous bitplane,
* the queue, which holds row r+2, or up to four rows ahead in blocks of at most 16 columns, whose rows take one word
  each.

During row r the schedule writes back row r-1, one word per 16 columns in the first cycles of the row, and reads the
queue's next words in the other cycles. At the end of the row each row moves up one place without a wait, and the
head of the queue becomes row r+1. A 64-wide row takes four writes and four reads in at least 64 cycles, so the port
is mostly idle. Reads return three cycles after their request, and the queue lets narrow blocks, whose rows take only
a few cycles, read several rows ahead. The first rows of the next bitplane are prefetched during the last rows of the
current one, and a row is read only after it has been written back. In blocks of five or six rows of at most 16
columns the prefetch can reach row r-1 before it is written back, and that row is then copied from the cache instead
of read. The rows of the last decoded bitplane are not written back, because no later bitplane reads them.

In the first bitplane of a block the queue is filled with zeros instead of reads, so the SRAM does not need clearing.
In all bitplanes the words of rows and quarters outside the block are neither read nor written, because the SRAM
still holds an earlier block's bits there, and the neighbours in rows outside 0 to H-1 and columns outside 0 to W-1
count as zero. A block of four rows or fewer never uses the SRAM. Its rows stay in the three cache rows and the queue
across bitplanes.

Block sequencing and truncation
-------------------------------

The sequencer takes the next block from the engine's header slots. If the length is 0, or if the block's truncation
bitplane lies above its top bitplane, the block is empty (see `Empty blocks`_). Otherwise it runs the bitplanes from
the top bitplane down to the truncation bitplane, which is top - trunc + 1 bitplanes, and within each the rows and
columns of the block's size. When the truncation bitplane is done, the block ends at once, the ring port releases the
rest of the payload, and the header slot is freed.

Output packing, merging and ordering
------------------------------------

The packer collects the magnitude bits of each group of 16 columns, and the sign bits of the coefficients that
became significant in this bitplane, into one output word. Group q of row r covers columns 16q to 16q+15 and is
numbered ``r * 4 + q``. Bits for columns at or beyond W are 0. A word leaves the packer when the group's last column
within the block has been decided, and the last word of the block carries ``tlast``. The packer's two-entry FIFO
feeds the merger's landing buffer for this engine, with one register stage in each tile that the link crosses, as on
the write bus. The engine starts with OUT_CREDITS = 4 credits, the depth of that landing buffer, spends one per word
and gets one back per word that the merger takes.

The merger sits in the centre column. It grants the engines with a waiting word in round-robin order, one word per
cycle, into a two-register output stage that drives ``m_axis``. The second register takes the word in flight when
``m_axis_tready`` falls, so ``m_axis_tready`` only steers the output registers and does not reach the grant. Within a
block the order is fixed: bitplanes from the top down to the truncation bitplane, then rows, then groups. An engine
finishes one block before it starts the next. Words of blocks decoded on different engines interleave in any order,
since engines finish at different times, and the inverse transform sorts them by tag.

Registers and the configuration crossing
----------------------------------------

The register file runs on ``reg_clk``. Field layouts, reset values and access are in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Address
     - Register
     - Purpose
   * - 0x00
     - ID
     - Identification and NUM_ENGINES
   * - 0x01
     - CTRL
     - ENABLE, which lets the distributor accept new blocks
   * - 0x02
     - TRUNC
     - Truncation bitplane
   * - 0x03
     - GEOM
     - Nominal block width and height
   * - 0x04
     - STATUS
     - CFG_CURRENT, stream error seen, core ready, engine busy
   * - 0x05, 0x06
     - ERR_COUNT, ERR_INFO
     - Stream error count, tag and code of the last error
   * - 0x07, 0x08
     - BLOCKS_IN, BLOCKS_OUT
     - Blocks assigned and blocks completed since the core reset
   * - 0x10 + 2e, 0x11 + 2e
     - PERF_DECISIONS, PERF_CYCLES
     - Decisions of engine e, and cycles inside its blocks' decision windows

The crossing (``edec_cfg_sync``) runs continuous four-phase rounds between the two clocks. The register side loads
the whole configuration (ENABLE, TRUNC, GEOM) into a launch register, holds it stable and raises its request. The core
side synchronizes the request, captures the configuration and a snapshot of all status and counters in one cycle,
and raises its acknowledge. The register side synchronizes the acknowledge, captures the snapshot and drops the
request, the core side drops its acknowledge, and the next round begins. A write therefore reaches the core in the
first round that starts after it, and each round resends the whole configuration, so the core recovers its copy
after either reset without help from software. The launch register is loaded only at the start of a round and is
not cleared by ``reg_rst_n``, so a capture during a round cut short by a register reset still sees a complete value.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Functional
     - Scan shift
     - Logic
   * - ``clk``
     - 7.14 ns (140 MHz)
     - 40 ns
     - Distributor, engines, merger, core side of the crossing
   * - ``reg_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - Register port and register file, register side of the crossing

The two clocks are asynchronous. The only paths between them are the crossing's request and acknowledge, each
through a two-stage synchronizer, and the configuration and snapshot buses, which are held stable while they are
sampled.

Resets
------

Each clock has an active-low reset, asserted asynchronously and released through a two-stage synchronizer in
the same clock domain. Either reset can be applied alone, at any time.

A core reset (``rst_n``) alone returns the distributor, the engines, the merger, the core side of the crossing and
all counters to their reset state. Blocks in flight are lost. ``s_axis_tready`` and ``m_axis_tvalid`` are low during
the reset. The register file keeps its values, and the first crossing round after the reset delivers them to the
core again. Until that round has completed, the core has no configuration and ``s_axis_tready`` stays low. The
SRAM contents survive but are not used, because each ring starts empty and the bitmaps are rebuilt from zero.

A register reset (``reg_rst_n``) alone returns the register file to its reset values (ENABLE = 0, TRUNC = 0, GEOM =
``0x3F3F``), keeps ``reg_ack`` low and restarts the register side of the crossing with its request low, waiting for
the acknowledge to fall. The core keeps its last configuration until the next round delivers the reset values, and
then refuses new blocks because ENABLE is 0. Blocks already accepted finish and their words are sent. The register
port answers again from the first cycle after the synchronized reset ends.

Modes
-----

The functional mode (``func``) has ``scan_en`` and ``test_mode`` at 0 and the clock periods above. In the scan shift
mode (``shift``) both are 1 and both clocks run at 40 ns. ``scan_en`` opens all clock gates through their test
enable, and ``test_mode`` bypasses both reset synchronizers, so the asynchronous reset pins are driven from
``rst_n`` and ``reg_rst_n`` directly.

Clock gating
------------

Each engine tile has a gated and an ungated clock branch, and each engine has five clock gates. The engine gate
closes when the engine holds no block and has no word to send, or when its output is stalled (the packer's FIFO is
full and no output credit is left). It covers only the decode units: unstuffer, context selector, context table,
arithmetic decoder, bitmap cache with its SRAM, sequencer and packer. The ring port with its SRAM clock, the write-bus
landing and pass-through registers, the credit counters (the packer's output credits and valid flag included) and the
gate's enable logic stay on the ungated branch, because they receive the events that reopen the gate. With the ring
port behind the gate, an idle engine after reset could not receive its first block, and a credit returned during an
output stall would be lost.

Behind the engine gate, the packer has a unit gate that opens for a decision, an empty-block word or a send. The
bitmap cache has three, one each for the rows above and below, the current row and the prefetch queue, and each opens
only for the events that change its flip-flops. With three engines the block has 15 clock gates.

A signal that a gated unit raises towards ungated logic holds its value while the gate is closed, so a stopped clock
could repeat the event. The ring port therefore takes a word or a block release from the decode units only in a cycle
with the engine gate open. The packer's output valid flag and credit counter count a send only with the gate open,
and the performance counts are qualified in the same way. Assertions in the engine and the packer check that no
transfer is seen while the gate is closed.

Scan
----

Every flip-flop is a scan flip-flop, and the clock gates are ``sg13g2_slgcp_1`` cells whose test enable is driven by
``scan_en``. There are eight chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``. Chains are
stitched by location within each tile after placement. A chain does not mix clocks and does not end on the first
stage of a synchronizer. It ends on a flip-flop that is known after reset in functional mode, one with a reset whose
next value is no plain copy of SRAM data or of a register without a reset, so that no ``scan_out`` pin is unknown
after reset. In the RTL the scan ports exist, ``scan_in`` is unused and ``scan_out`` is tied to 0.

Special cases
=============

Stream errors
-------------

Each stream error sets the sticky error flag in STATUS, increments ERR_COUNT and records the block's tag and the
error code in ERR_INFO. A block has at most one error. A bad header or an oversize block takes precedence over an
early ``tlast`` on the same word.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Code
     - Case
     - Action of the distributor
   * - 1
     - Bad header: sync not ``0xEDC``, or top bitplane 31
     - Discards words up to and including the next ``tlast``. No engine is assigned.
   * - 2
     - Oversize: width or height above the nominal size in GEOM
     - Discards words up to and including the next ``tlast``. No engine is assigned.
   * - 3
     - Early ``tlast`` on header word 0
     - Discards the word. A lone word 0 is no block.
   * - 3
     - Early ``tlast`` on header word 1 with a length above 0, or on a payload word before the last
     - Assigns and decodes the block, padding its ring with ``0xFFFFFFFF`` words up to the declared length.
   * - 4
     - Late ``tlast``: words after the declared length
     - Discards the extra words up to and including ``tlast``. The block decodes normally.

The padding after an early ``tlast`` keeps the engine in step with its credits. The decoder reads a marker at the
first padding word, fills the rest of the block with ones, and ends the block like any other, and the word after the
early ``tlast`` is taken as a new header. The earlier rule of discarding up to the next ``tlast`` would have thrown
away the following good block. Discarded words are accepted and dropped, so a bad block does not stall the input.

Empty blocks
------------

A block with a length of 0, or whose truncation bitplane lies above its top bitplane, has no decoded bitplane. It
still takes a header slot on its engine, releases any payload words it has, and produces one empty-block word
(bitplane code 31, group 0, data 0, with ``tlast``). The inverse transform counts one end mark per block, and a
block with no word at all would leave it waiting.

Payloads over 1 KB
------------------

A payload longer than the ring (256 words) is assigned only to an engine whose ring is empty. Its first 1 KB is
written at the write-bus rate, and the rest streams in as the engine reads words and returns credits. The input
serves no other block meanwhile, so a long payload stalls the input for the other engines. The payload size at which
this starts to lower the sustained rate is derived under `Throughput`_.

Narrow rows
-----------

The bitmap schedule needs one read and one write-back per group in each row, two port cycles, while a row takes at
least one cycle per coefficient. A row of width 1 therefore needs two port cycles in one or two cycles of decisions.
In the bitplanes that both read and write back rows, all but the first and the last of a block, the loop waits for
the port in about every other cycle, so a tall block of width 1 decodes at about half the rate. Rows of width 2 or
more do not wait for the port. Blocks of four rows or fewer stay in the cache and do not use the port at any width.

A row of width 1 also gives an output word at every coefficient. The four output credits of an engine cover one word
per cycle for the engines next to the centre column, but only about two words in three cycles for an engine one tile
further away (engine 0 with three engines), so there such rows can also wait for the output. The output is correct in
all cases, and only the rate is lower.

Decision window
---------------

PERF_CYCLES counts the cycles of each block's decision window, from its first decision to its last. Inside the
window the loop makes one decision in every cycle unless one of three units holds it:

* the bitmap port, in rows of width 1 of a block of more than four rows (see `Narrow rows`_),
* the bit buffer, while it holds fewer than the 15 bits that a decision needs,
* the output, while the packer's FIFO is full and no output credit is left.

The bit buffer never holds a block whose payload has at most 3 bytes and no ``0xFF`` and whose decisions take at most
8 bits each. Its first decision waits for the 15 bits of the code register and 15 more, which reach past the end of
such a payload, so the unstuffer has then passed the end and reached the ones that follow. From there on it adds 8
bits in every cycle in which the buffer holds at most 56 bits, as many as a decision of such a block takes at most.
A block of width 2 or more that meets these conditions therefore adds exactly its number of decisions to PERF_CYCLES,
as long as the output does not hold it (see `Throughput`_). An empty block has no decision window and adds nothing.

Physical plan
=============

All sizes and margins in this section are planned estimates. Measured figures are recorded under ``runs/`` with the
runs that produce them, the cell counts of synthesis in ``runs/sizing.rst`` and the figures of the layout after
layout.

Floorplan
---------

The block is a 4:1 strip with its long edges facing its neighbours, the stream front end to the north and the inverse
transform to the south. From west to east it holds a west column (register port, crossing, reset synchronizers and
clock entry), engines 0 and 1, a centre column (distributor to the north, merger to the south), and engine 2. In
general the centre column follows engine ceil(NUM_ENGINES/2) - 1, so with four engines it also follows engine 1 and
with five it follows engine 2. The west column takes about 4.5% and the centre column about 8% of the core width, and
the engine tiles share the rest equally.

Each engine tile is about 890 um wide (see `Core area and outline`_). Its input ring SRAM sits against the north edge in
orientation R0, so that its pins, which lie along the macro's lower edge, face south into the tile. Its bitmap SRAM sits
against the south edge mirrored (MX), so that its pins face north into the tile. The logic band between them holds the
ring port and the unstuffer under the north SRAM's pins, the bitmap cache above the south SRAM's pins, and the decision
loop (context selector, context table and arithmetic decoder) in the middle of the band inside a separate placement
region. Each SRAM has a 30 um halo, and soft blockages cover the channels beside the SRAMs. Signals use Metal1 to
Metal5, and the SRAMs block Metal1 to Metal4 over their area.

.. list-table::
   :header-rows: 1
   :widths: 20 12 38 30

   * - Interface
     - Edge
     - Ports
     - Budget (on its clock)
   * - Stream input
     - north
     - ``s_axis_*``
     - 2.9 ns
   * - Decoded output
     - south
     - ``m_axis_*``
     - 3.2 ns
   * - Register port
     - west
     - ``reg_*``
     - 18 ns
   * - Clocks and resets
     - west
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - resets asynchronous
   * - Test
     - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18 ns in shift mode

The stream pins on the north edge and the output pins on the south edge are placed within the centre column's span,
which is found by query as the gap between the two ring SRAMs that flank the centre column, less a margin of 10 um at
each end. This holds for any NUM_ENGINES. With three engines, as with five, the middle of the edge lies over an SRAM
(engine 1's with three), where Metal1 to Metal4 are blocked and a pin could not be reached.

Power grid
----------

The grid uses Metal1 followpins along the cell rows and TopMetal1 vertical stripes, joined by via stacks. Over each
SRAM, Metal5 horizontal straps cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``, with
``VDDARRAY!`` tied to VDD) and connect them to the stripes. Over the logic, Metal5 straps would run parallel to the
Metal1 rails and join nothing, so they are left out there. The TopMetal1 stripes are the block's supply pins.
TopMetal2 is left to the chip. The static IR drop must stay within 3% of the supply on each rail, measured from the
TopMetal1 pins.

Clock distribution
------------------

``clk`` enters on the west edge at mid-height. A trunk of placed buffers runs along the strip's axis with one tap
per engine tile and one for the centre column, and the tree builder grows the leaf trees from the taps. Each tile tap
feeds an ungated branch and the engine's gated branch (see `Clock gating`_). The SRAM clock pins hang on the branch of
their capture flip-flops, close to them, rather than on a separate macro tree: the ring SRAM on the ungated branch
and the bitmap SRAM on the gated one. ``reg_clk`` has a small separate tree in the west column. All paths between
units in different tiles start and end at flip-flops, so the trunk only needs to keep the skew between neighbouring
taps small.

Core area and outline
---------------------

The outline is sized from the area of the scan netlist at the starting utilization of 52%, counted as cell and macro
area over core area as OpenROAD's report_design_area gives it, and at an aspect ratio of 4:1. Synthesis with three
engines gives 1,091,928 um2 including the six SRAMs (``runs/sizing.rst``). The SRAMs take 6 x 416.64 x 118.78 um =
0.297 mm2, which leaves 0.795 mm2 of cells. Scan replaces each of the 8,911 flip-flops by a scan flip-flop about 14.5
um2 larger (``sg13g2_sdfrbpq_1`` is 63.5 um2, ``sg13g2_dfrbpq_1`` 49.0 um2), which adds about 0.13 mm2, so the cells
need about 0.92 mm2. The core is then (0.92 + 0.297) / 0.52 = 2.34 mm2. At 4:1 its height is sqrt(2.34 / 4) = 0.765
mm, which gives a core of about 3,060 x 765 um. The outline adds a margin of about 10 um around the core.

The two SRAMs of a tile take 2 x 118.78 = 237.6 um of the 765 um height, which leaves 527 um between them. Less the
two 30 um halos, the logic band is about 467 um. Of the 3,060 um width the west column takes about 140 um and the
centre column about 245 um, which leaves about 890 um for each of the three tiles. A tile is an SRAM of 416.64 um plus
its halos (477 um) and about 415 um of channels. The utilization is measured on the scan netlist, and the outline is fixed from the first full
pass. The first full pass gave a core of 3,061.44 x 767.34 um at 52.0% (``runs/runs.rst``), which is now frozen.

Cycle budget
------------

At the slow corner (1.08 V, 125 C) a cycle of 7.14 ns loses 0.2 ns to clock uncertainty, about 0.5 ns to the
clock-to-output delay and about 0.3 ns to the setup time of a scan flip-flop, which leaves 6.14 ns. The 5% derate of
the on-chip variation reduces this to 6.14 / 1.05 = 5.85 ns, about 5.8 ns of logic. At about 0.23 ns for a loaded
two-input gate at this corner that is roughly 25 gate levels, and the decision loop must fit into this.

Loop margin
-----------

The decision loop must leave at least 0.3 ns of setup slack at the slow corner at freeze. The kit update raises the
wire capacitance on Metal1 to Metal5 by 12% after freeze, and it lands on this loop. The loop is compact, kept inside
its placement region, and about a quarter of its delay (1.45 ns of 5.8 ns) is taken as depending on wire capacitance.
12% of that is 0.17 ns. The ECO's cell replacements land on the same paths. The four-input multiplexer that selects
the renormalization shift becomes two levels of two-input multiplexers, which costs about 0.13 ns, and each four-input
NAND or NOR replaced on the path adds about 0.04 ns. The wire capacitance and the multiplexer alone use the whole 0.3
ns, so the margin has no reserve. Before freeze, a trial of the ECO on the placed database (banned cells replaced,
derived RC) must therefore still show a non-negative loop slack at the slow corner.

SRAM read path
--------------

The macro's clock to ``A_DOUT`` delay at the slow corner is 5.13 to 5.44 ns over the Liberty table's range of clock
slew and load. Read data is captured in flip-flops at the macro's pins with no logic in between, so the load is a
few femtofarads. With a clock slew of up to 0.35 ns at the macro the delay is about 5.25 ns, or 5.51 ns with the 5%
derate. The cycle then leaves 7.14 - 0.2 - 5.51 - 0.3 = 1.13 ns, about 1.1 ns for the ``A_DOUT`` wires and the clock
skew between the macro and its capture flip-flops. The SRAM inputs need 0.85 ns of hold at the slow corner and
0.34 ns at the fast one, so their request flip-flops get hold buffering at both corners.

Throughput
----------

Each engine completes one decision per cycle inside a block, so three engines at 140 MHz make 3 x 140 M =
420 M decisions per second. A coefficient takes one decision in each decoded bitplane (significance or refinement)
and one more sign decision in the bitplane where it becomes significant. Over b decoded bitplanes a coefficient
therefore takes b or b + 1 decisions. For 1080p30 video in 4:2:0 there are 1,920 x 1,080 x 1.5 x 30 = 93.3 M
coefficients per second. 420 M decisions per second are 4.5 decisions per coefficient, enough for four bitplanes and
the sign decisions of up to half the coefficients. Six bitplanes would need 560 M decisions per second plus the sign
decisions, which four engines would give, but four engines come to about twice the planned cell count (see
`Units`_). The truncation bitplane sets how many bitplanes are decoded.

A 64 x 64 block at six bitplanes takes between 4,096 x 6 = 24,576 and 4,096 x 7 = 28,672 decisions, at least
24,576 cycles or 176 us. The input ring holds 1 KB, and the write bus fills one engine at one word every two cycles,
4 bytes per 14.28 ns or 280 MB/s, so a full ring is written in 512 cycles (3.7 us). A payload of at most 1 KB is
therefore written long before its engine needs it, and the next block waits in the ring.

A payload P larger than 1 KB cannot wait in the ring. It streams in while its engine decodes, and the input is held
for that block until its last word fits, which is when the engine has consumed P - 1,024 bytes. The estimate assumes
that all blocks are 64 x 64 with six decoded bitplanes and the same payload size, that an engine consumes its payload
at a steady rate over its decode time T, and that the output is always ready. The input is then held for about
T x (P - 1,024) / P per block. Each of the N engines needs a new block every T, so the input keeps all of them busy
only while N x T x (P - 1,024) / P <= T, that is, while P <= 1,024 x N / (N - 1). With three engines this is
1,024 x 3 / 2 = 1,536 bytes, 1.5 kB. Above it the sustained rate falls to about P / (P - 1,024) engines' worth, for
example two of the three engines' worth (280 M decisions per second) at P = 2,048 bytes. The 512-cycle ring fill is
2% of T and is neglected. With four engines the limit would be 1,365 bytes, and with five 1,280 bytes.

The bench's workload run (``+test=workload``) decodes eight 64 x 64 blocks at six bitplanes with payloads of 514 to
1,040 bytes and the output always ready. It measures 1,000 decisions per 1,000 cycles inside the blocks' decision
windows on every engine, and 2,643 decisions per 1,000 cycles from the first accepted header to the last output word,
over 77,481 cycles. The second figure is below 3,000 because eight blocks do not divide evenly over three engines.

The merger sends at most one word per cycle. A row of width W up to 16 gives one word in at least W cycles, so the
output limits the rate only when all engines decode blocks narrower than NUM_ENGINES columns, or when a block of
width 1 runs on an engine away from the centre column. Rows of width 1 also wait for the single-port bitmap SRAM, as
described under `Narrow rows`_.

Kit-update ECO
==============

After the ``edec`` level signs off, the foundry revision of the kit is taken by ECO on the signed-off database, as
the level ``edec_eco``. The revision makes two changes:

* It bans all four-input NAND, NOR and multiplexer cells and all tristate drivers at all drive strengths. In this kit
  these are ``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_nor4_2``, ``sg13g2_mux4_1``, ``sg13g2_ebufn_2``,
  ``sg13g2_ebufn_4``, ``sg13g2_ebufn_8``, and the tristate inverters ``sg13g2_einvn_2``, ``sg13g2_einvn_4`` and
  ``sg13g2_einvn_8``.
* It raises the wire capacitance per unit length on Metal1 to Metal5 by 12%.

A script derives the updated kit under ``build/`` from the installed one at build time. It writes the do-not-use
list, Liberty files without the banned cells, the ``set_layer_rc`` figures with the higher capacitance, and the
extraction rules. The frozen design keeps using the kit as installed, and its RTL and scripts stay unchanged so that
make still rebuilds it.

The ECO script reads the signed-off database and replaces each banned instance by an equivalent of permitted cells: a
four-input NAND by a two-input AND of its two earliest inputs and a three-input NAND, a four-input NOR by a two-input
OR and a three-input NOR in the same way, and a four-input multiplexer by three two-input multiplexers in two levels. The RTL describes no tristate logic, so a
tristate cell could only come from the flow's cell choices, and any found is replaced the same way by an equivalent of
permitted cells. The script then re-times with the new parasitics, repairs with the derived cell lists and reroutes
incrementally. The ECO has a separate sign-off configuration with the same limits and a table of the frozen database.
It is accepted when both of these hold:

* No banned instance remains anywhere in the ECO database, the clock tree and the hold buffers included.
* The outline, the pins, the macro placement and the power grid are identical to the frozen database.
