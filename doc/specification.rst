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
one of NUM_ENGINES decode engines. NUM_ENGINES may be 3 to 5, and the block is built with 4 (see `Units`_). An engine
keeps the compressed bytes in an input ring (a 256x32 SRAM), decodes one binary decision per cycle, keeps the block's
significance and sign bitmaps in a second 256x32 SRAM, and packs the decoded bits into one word per 16 coefficients and
bitplane. A merger sends these words on a 32-bit AXI4-Stream at the south edge, tagged with the block, the bitplane and
the position. A register port on a separate clock sets the truncation bitplane, the nominal block size and the enable,
and reads status. The core clock runs at 140 MHz, so the four engines decode up to 560 M decisions per second. The
chip's faster product runs the same silicon at 160 MHz, 640 M decisions per second (see `Speed grade`_).

The ports, the bit layout of the words and registers, and the rules seen at the ports are given in the interface
specification. This document explains how the block produces that behaviour and how it is built.

Units
=====

Each module sits in a file of the same name under ``rtl/``. The cell counts in the table are the plan's first
estimates before scan, for a design of about 33,000 cells with four engines. They were not revised, and the sizing
record (``runs/sizing.rst``) gives the synthesized cells of each unit for each release.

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
     - Input ring port, block release, one word register and a word held on the SRAM's read data, header slots
     - 500
   * - ``edec_unstuff``
     - Bytes to true-value bit stream, carry hold-back and marker handling, 32-bit bit buffer
     - 700
   * - ``edec_mqdec``
     - Arithmetic decoder loop (A, Chigh, state update, renormalization)
     - 1,800
   * - ``edec_ctx_table``
     - 24 adaptive contexts with their probability rows, the probability table as logic for the update of the current
       context, the candidates' rows and two bypasses
     - 600 (release 3.0: 661 flip-flops alone)
   * - ``edec_ctxsel``
     - Neighbour counts and the two candidate contexts of the next decision
     - 900
   * - ``edec_bitmap``
     - Window of bitmap words around the current group, a four-word queue, and the bitmap SRAM schedule
     - 1,400
   * - ``edec_sequencer``
     - Bitplane, row and column counters, truncation, block start and end
     - 300
   * - ``edec_packer``
     - Group assembly, two-entry output FIFO, send register and output credits
     - 300
   * - ``edec_merger``
     - Four-entry landing buffers, round-robin merge, AXI4-Stream output register with a skid register
     - 1,500

The first synthesis of the full RTL counted 13,211 cells per engine, twice the estimate, and 63,983 cells with four
engines (``runs/sizing.rst``), so NUM_ENGINES was set to 3, the count that came nearest 33,000 cells. The bitmap cache
then kept four rows of 64 significance and sign bits in flip-flops, the context table kept the whole probability row of
each context, and the status snapshot was held on both sides of the crossing.

The units were since reworked for area, as the sections below describe: the bitmap cache holds a window of SRAM words,
the context table keeps state indices, the crossing keeps one snapshot on each side (the core's and the register
side's copy, so that no register access waits for the core clock), and the ring port, bit buffer, packer and merger
are sized to one decision per cycle. Synthesis then gave 6,840 to 6,896 cells per engine, 26,074 cells with three
engines and 34,211 with four (``runs/sizing.rst``). Four engines now come nearest 33,000 cells, so the block is built
with NUM_ENGINES = 4, eight SRAMs and a peak rate of 560 M decisions per second (see `Throughput`_). The top-level
testbench and its cases take the engine count from the RTL.

Release 3.0 gives every context its whole probability row again, so that the candidate path of the decision loop meets
6.25 ns (see `Decision loop`_). The table then holds 24 x 25 + 30 + 31 = 661 flip-flops, 450 more than the 211 of
release 2.1 (commit 30ac396 in the sizing record), before its read logic. The merger's skid register, waiting flags and
transfer flag and the distributor's error record add 80 flip-flops to the block. The sizing record gives the cells by
unit of release 3.0 from its recorded run.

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
ring. Each engine returns both as it releases blocks, reads words and drops the late words of a released block.

When header word 1 has been checked, the block needs ceil(length/4) ring words, or the whole ring (256 free words) if
the payload is longer than 1 KB (1,024 bytes). It is assigned to the engine that holds the fewest blocks among the
engines with a free header slot and enough free ring words. Ties go to the lowest engine number. Counting blocks
rather than bytes spreads short blocks over all engines. An assignment by ring room alone sent all short blocks to
engine 0 and overran its two header slots.

The rule works on the distributor's own counts, which see each engine's events a few cycles late. A release, read or
drop in cycle c sets the engine's credit register at the end of that cycle. The credit then passes one register stage
in each tile between the engine and the centre column (h of them, see `Credit round trip`_), is registered at the
distributor's input and is added to the count at the end of cycle c + 2 + h. Whether an engine qualifies and whether
it holds no block are registered from the counts, so a choice made in cycle y sees the events up to cycle y - 4 - h,
and the earlier assignments and payload words, which lie at least four cycles back. Header word 1 is checked in cycle
k, and the choice comes in cycle k + 2, or in the first later cycle in which an engine qualifies. An event in cycle c
therefore counts for a header word 1 checked in cycle c + 2 + h or later, which is two cycles for engines 1 and 2 and
three for engines 0 and 3. For example, let engines 0 and 1 hold one block each and engines 2 and 3 two each, and let
engines 0 and 1 both release their block in cycle c. A header word 1 checked in cycle c + 2 sees engine 1 empty and
engine 0 still holding its block, so the block goes to engine 1, and one checked in cycle c + 3 goes to engine 0. The
chosen engine shows in the busy bits and the performance registers, so a reference model has to follow these
latencies.

Header word 1 leaves the buffer when it is checked. While no engine qualifies, the parser waits and the buffer fills
with the next four words. ``s_axis_tready`` comes from a flip-flop whose next value allows for the word in the port
register and one more on its way, so it falls in time and the buffer never overflows. A source that offers a word in
every cycle thus has exactly four words taken after header word 1 while the block waits, and ``s_axis_tready`` then
stays low until an engine qualifies.

TRUNC and the size check against GEOM are taken from the core's copies with each word as it enters the input buffer.
A block therefore keeps the values of the cycle in which its header word 1 was accepted, even when a register write
reaches the core while the block still waits in the buffer.

The distributor then sends the engine two header words and the payload. Header word A is
``{tag[11:0], top[4:0], trunc[4:0], 10'b0}`` (tag in bits 31 to 20, top in 19 to 15, trunc in 14 to 10), where
trunc is the copy of TRUNC taken with header word 1. Header word B is the stream's header word 1 unchanged. The write
bus runs from the centre column along the strip, with one register stage in each engine tile that it crosses. The
distributor issues at most one word every two cycles on the whole bus, whichever engine it is for, which matches the
ring's write slots, so no ready signal crosses the strip. The parser serves one block at a time, so a rule per engine
would not be faster, and the input accepts a payload at one word every two cycles (280 MB/s at 140 MHz, 320 MB/s at
160 MHz).

Input ring
----------

The input ring is a single-port 256x32 SRAM. A payload word from the write bus is written in the cycle in which it
arrives, and reads use the cycles between. The distributor issues at most one word every two cycles on the whole
bus, so a read waits at most one cycle and the ring port needs no landing register. Read data returns three cycles
after the request (SRAM_READ_LATENCY = 3). The SRAM wrapper registers the request at the macro's pins, the macro
reads at the following edge, and ``A_DOUT`` is captured in flip-flops at the macro's pins one edge later.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Register
     - Bits
     - Content
   * - Header slots
     - 2 x 50
     - Tag, top, trunc, width, height and length of the head block and of the block waiting behind it
   * - Slot pointer, slot count
     - 1 + 2
     - Head slot and the number of blocks held
   * - Write and read pointer
     - 9 each
     - Ring address with a wrap bit, so that a full ring and an empty one differ
   * - Boundary
     - 9
     - Write pointer at the waiting block's header word B, where the head block's words end
   * - Word register
     - 32 + 1
     - The word that the unstuffer converts, and its valid flag
   * - Held, in flight
     - 1 + 3
     - A word waiting on the SRAM's read data, and the reads not yet returned
   * - Dropping, release
     - 1 + 1
     - Payload words of a released block are dropped, and a release waits for its cycle
   * - Credits
     - 11
     - Word credit, its count and the block release, registered towards the distributor

The two header slots form a FIFO. Header word A writes tag, top and trunc into the tail slot, and header word B writes
width, height and length and makes the slot valid. The distributor sends a header only to a free slot, and a release
between the two words does not move the tail slot, so word A needs no staging register. The head slot stays valid
until the block is released, so the sequencer, the bitmap cache and the unstuffer read its fields at the block start.

The ring holds words of the head block and of the waiting block, in that order. While a second block is held, the
head block's words end at the boundary, and otherwise at the write pointer, and reads stop there. The ring port keeps
two words ahead of the unstuffer with a single word register. A word that returns while the register is still in use
stays on the SRAM's read data, because the macro keeps ``A_DOUT`` from its last read until the next read and the
wrapper's capture flip-flops follow it. The port adds up the word register, the held word and the reads in flight,
and requests a read only while the sum is below two, so no read can replace a held word. When the unstuffer takes
the word, the held word moves into the register. The unstuffer converts one byte per cycle and so takes at most one
word every four cycles, and a read requested in the cycle after a take returns in time for the next take. A write in
that cycle delays the read by one cycle, which costs at most one byte cycle in a word.

For example, take a block whose words w0 to w2 are in the ring when the block before it is released in cycle 0. The
last three columns give the state at the start of each cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - Cycle
     - Ring port
     - Word register
     - Held
     - In flight
   * - 0
     - Release, read pointer to the boundary
     - empty
     - no
     - 0
   * - 1
     - Read w0
     - empty
     - no
     - 0
   * - 2
     - Read w1
     - empty
     - no
     - 1
   * - 4
     - w0 returns
     - empty
     - no
     - 2
   * - 5
     - w1 returns and is held, the unstuffer starts on w0
     - w0
     - no
     - 1
   * - 6 to 8
     - The unstuffer takes w0 in cycle 8, and w1 moves into the register
     - w0
     - w1
     - 0
   * - 9
     - Read w2
     - w1
     - no
     - 0
   * - 12
     - w2 returns, w1 is taken, and w2 moves into the register
     - w1
     - no
     - 1

The ring port returns one word credit for each word it reads. When a block ends, for any reason (its truncation
bitplane is done, its truncation bitplane lies above its top bitplane, or its length is 0), the ring port moves the
read pointer to the end of the block's words in the ring and returns their credits in one count. If no other block
is held, words of the released block can still arrive, such as the rest of a long payload or the padding after an
early ``tlast``. The ring port then drops every payload word until the next block's header word B and returns a
credit for each at once. The distributor sends one block at a time, so these words can only belong to the released
block. Without this release the payload bytes below the truncation bitplane would not be freed, and the input would
stall. The release is taken in a cycle without a write-bus word, so that no payload write or header races it. It
also empties the word register, drops the held word and cancels the reads in flight, because a block that ends at its
truncation bitplane usually leaves the port two words ahead in its own payload. The reads of the next block start in
the next cycle, and the unstuffer clears its held byte, run and bit buffer at the block start. Writes and drops fall in cycles with a write-bus word, and reads
and releases in the others, so at most one credit leaves per cycle.

Assertions in the ring port check the hazards of this scheme: two write-bus words in consecutive cycles, a header
word B with both slots full, more than 256 words in the ring, a read past the head block's words, a word returning
while another is held, a held word that changes on the read data, and a take from an empty word register.

Unstuffer and the bit stream
----------------------------

The decoder consumes the true value of the byte stream as a plain sequence of bits. The unstuffer forms it as
follows:

* Bytes are concatenated, most significant bit first.
* A byte at or below ``0x8F`` that follows an ``0xFF`` contributes only its 7 low bits. Its top bit is a carry,
  which is added to the bits before it. The carry turns the ``0xFF`` into ``0x00`` and carries on into the earlier
  bits. A carry with no bit before it, which no encoder makes, is dropped.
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
The unstuffer takes one byte per cycle. It holds back the last byte that is not all ones, with a count of the all-ones
bytes after it, until it takes the next byte that is not all ones. A run of all-ones bytes always starts with an
``0xFF`` and then alternates ``0x7F`` and ``0xFF``, so the count also gives the bits, 8 for the first byte, 7 for the
second, and so on. When the run ends, the held byte goes into the bit buffer in the same cycle, plus one if the new
byte carries, and then the run drains from the same counter, one byte's worth of bits per cycle, as ones or, after a
carry, as zeros. The carry cannot overflow the held byte, because that byte is not all ones. No byte is taken while
a run drains, so the counter is free for it, and every taken byte is paid back by a cycle of draining. A marker writes
the held byte and drains its run as ones, and from then on the unstuffer writes 8 ones per cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Register
     - Bits
     - Content
   * - Byte count, byte index
     - 16 + 2
     - Payload bytes not yet taken, and the byte of the word register
   * - Held byte
     - 8 + 2
     - The last byte that is not all ones, its width (8, or 7 after an ``0xFF``) and its valid flag
   * - Run count
     - 16
     - All-ones bytes after the held byte, counted up while the run grows and down while it drains
   * - Run state
     - 3
     - Draining, ones or zeros, and whether the next drained byte is 7 or 8 bits
   * - Byte state
     - 2
     - Last byte was ``0xFF``, marker seen
   * - Bit buffer
     - 15 + 17
     - The decoder's next 15 bits, aligned, and 17 more bits as they stood before the last shift
   * - Fill, pending shift
     - 6 + 4
     - Bits in the buffer after the pending shift, and the last decision's shift

The bit buffer holds 32 bits. Its first 15 bits are the decoder's ``bits`` register, aligned at the decoder's position,
so they are ready at the start of each cycle. The other 17 bits are stored as they stood before the last decision's
shift and are shifted by it one cycle late. Each cycle the unstuffer writes one piece of 7 or 8 bits at the fill level
while the buffer holds at most 24 bits, which leaves room for it after any shift. A decision uses one bit per
renormalization shift, at most 15, and needs 15 bits in the buffer before it starts. The next 15 bits are then always
within the first 30 of the buffer. Coded data averages well below one bit per decision, so the loop waits for input only
when a burst of long renormalizations uses the bits faster than they arrive. A run of all-ones bytes gives no bits until
it is resolved, and then drains at 8 or 7 bits per cycle while no byte is taken, so a payload dense in ``0xFF`` bytes,
which the encoder does not produce, can also make the loop wait.

The decision settles its shift at the end of the comparisons, late in the cycle, so the shift never reaches the bit
buffer as a number to subtract from the fill or to shift by. The decoder gives the unstuffer a one-hot choice among
four shifts: none, one bit, two bits, and the table shift. The table shift is 15 until the sequencer has loaded the
code register for the block, and the LPS shift of the current row after that, so it comes from registers. The
unstuffer forms the next 15 bits and the next fill for each of the four in parallel, and the choice only selects among
them:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Shift
     - Next 15 bits (buffer bits, 31 first)
     - Next fill
   * - none
     - 31 to 17
     - fill + piece width
   * - one bit
     - 30 to 16
     - fill - 1 + piece width
   * - two bits
     - 29 to 15
     - fill - 2 + piece width
   * - table shift t
     - 31 - t to 17 - t
     - fill - t + piece width

The buffer bits here include this cycle's piece. For the first three rows the next bits are fixed fields of the
buffer. For the table shift the stored bits are shifted by t, while the piece, which comes late from the byte path,
is shifted once, by the fill less t, straight to its place, so it passes one shifter rather than two. Each fill starts
from the fill less its shift, which registers give, and only the piece width is added late. The pending shift that
is stored for the next cycle is selected in the same way from 0, 1, 2 and t.

The following cycles show the start of a block with the bytes ``12 34 56 78 9A BC DE`` and a few decisions. Cycle 0
is the cycle in which the first byte is taken. The fill is counted at the start of the cycle, and the shift is the
number of bits that the cycle's decision takes (15 for the load of the code register).

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 12 14 30

   * - Cycle
     - Byte taken
     - Bits written
     - Fill
     - Shift
     - Note
   * - 0
     - ``12``
     - none
     - 0
     -
     - ``12`` is held
   * - 1
     - ``34``
     - ``12``
     - 0
     -
     -
   * - 2
     - ``56``
     - ``34``
     - 8
     -
     -
   * - 3
     - ``78``
     - ``56``
     - 16
     - 15
     - Load, word 0 taken
   * - 4
     - ``9A``
     - ``78``
     - 9
     -
     - 15 bits not yet there
   * - 5
     - ``BC``
     - ``9A``
     - 17
     - 1
     - First decision
   * - 6
     - ``DE``
     - ``BC``
     - 24
     - 0
     -
   * - 7
     - none
     - none
     - 32
     - 2
     - No room
   * - 8
     - none
     - none
     - 30
     - 9
     - No room
   * - 9
     - next
     - ``DE``
     - 21
     - 15
     -

An ``0xFF`` followed by a carry, in the bytes ``12 FF 85 40``, runs as follows. Cycle 0 takes ``12``, which is held.
Cycle 1 takes ``FF`` and counts it. Cycle 2 takes ``85``, which carries, so ``0x13`` is written and ``05`` (7 bits)
becomes the held byte. Cycle 3 drains the ``FF`` as 8 zeros and takes no byte. Cycle 4 takes ``40`` and writes
``0000101``. The buffer then holds ``0x1300`` followed by ``0000101``.

Assertions in the unstuffer check that the decoder's choice of shift is one-hot, that the selected bits and fill equal
those of a shift by the chosen number, that the decoder never takes more bits than the buffer holds, that a write never
fills it beyond 32 bits, that a carry never meets an all-ones held byte, that no byte is taken while a run drains, and
that the run counter does not wrap.

Arithmetic decoder
------------------

The decoder is the MQ decoder of ISO/IEC 15444-1, Annex C, stated on the plain bit stream above. It uses the
47-entry probability table of that annex (Qe, NMPS, NLPS and SWITCH for each state), a 16-bit interval register A
and a 16-bit code register Chigh. At the start of a block, A is ``0x8000`` and Chigh is a 0 followed by the first 15
bits of the bit stream.

The sequencer loads both in a cycle of its own, the first in which the bit buffer holds 15 bits after the block start,
and no decision is made in that cycle. The decoder sets A to ``0x8000`` directly and Chigh to the 15 bits, and gives
the unstuffer the table choice, whose shift is still 15, only so that the buffer drops those bits. The A and Chigh of
the LPS path, which the same choice selects in a decision, are not used. The context table writes no state and keeps
the current row that the block start loaded (context 0 at state 0), the packer takes no bit, and neither
PERF_DECISIONS nor PERF_CYCLES counts the cycle. The first decision can come once 15 more bits are in the buffer.

A decision with a context whose state index is I and whose more probable symbol is MPS gives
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
* The context table keeps the whole probability row of each context in flip-flops: Qe bits 14 to 1, the LPS shift,
  the MPS bit and the state index. While decision n is computed, it reads the rows of both candidates. At the end of
  the cycle, decision n selects one of them, and the selected row is registered for decision n+1, so no table lookup
  follows the decision or lies on the path of a candidate.
* If the next candidate is the context that decision n is updating, the same-context bypass supplies its updated row
  in place of a read. The rows after NMPS and after NLPS and SWITCH are looked up in the probability table, which is
  logic, from the registered state index of the current row, and the update kind of decision n selects among them and
  the unchanged row late in the cycle. In this case the decision drives a selection ahead of the read's OR, so the
  path through the bypass is a loop path of its own (see below).
* The updated row is written into the table one cycle later, from a write-back register that takes it at every edge.
  If a candidate is the context whose row still waits there, and not the context in use, the write-back bypass
  supplies the write-back register's row.
* Renormalization is driven by tables, not counted. On the MPS path the shift is 0, 1 or 2 bits (A - Qe is at least
  ``0x29FF``). On the LPS path A becomes Qe, so the shift is the number of leading zeros of Qe, a property of the
  state that comes with the row. The loop selects one of these four shifts and does not count leading zeros. It does
  not encode the shift as a number either. The comparisons give a one-hot choice of the four, which selects A and
  Chigh in the decoder and the next 15 bits and the fill in the unstuffer among results formed beside the
  comparisons (see `Unstuffer and the bit stream`_).

The context table holds these registers:

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Register
     - Bits
     - Contents
   * - Context row (24)
     - 25
     - Qe bits 14 to 1, LPS shift, MPS bit and state index of one context, on a clock gate of its own, without reset
   * - Current row
     - 30
     - The row and the context number of the decision in progress, reset to context 0 at state 0 and loaded with it
       at a block start
   * - Write-back
     - 31
     - Valid bit and context number of the last decision, reset by ``rst_n``, and its updated row, taken at every
       edge without reset

Each context's clock gate opens for the write-back of that context and for the start of a block. All 24 contexts
take one data input, the output of a single 25-bit select behind the write-back register, which gives the row of state
0 with MPS 0 (Qe ``0x5601``, shift 1) at a block start and the write-back register's row otherwise. No context needs a
multiplexer to hold its row, and a block start loads the initial row whatever the write-back register still holds
from the block before. A next candidate can only be a significance or refinement context and a sign candidate only a
sign context, so each read covers 15 or 9 contexts. Qe always has bit 15 clear and bit 0 set, so the rows keep bits 14
to 1. The probability table is the 47-row table of the arithmetic decoder, and the LPS shift of a row is the number of
leading zeros of its 16-bit Qe (1 for ``0x5601``, 15 for ``0x0001``). Each row costs 18 flip-flops more than a state
index and an MPS bit, in the 24 contexts and in the write-back register, which makes 450 per engine and 1,800 with
four engines.

A candidate's read is an AND-OR over the stored rows of its range, and the bypasses join it as further inputs.
Decodes of the registered context numbers mask the stored rows that a bypass replaces, and the compares of the
candidate with those numbers run beside the decode of its own number. For the next candidate exactly one input is
enabled:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input of the next candidate's read
     - Enabled when
   * - Updated row (same-context bypass)
     - The candidate is the context in use
   * - Write-back register's row (write-back bypass)
     - The write-back register is valid and holds the candidate's context, and that context is not the one in use
   * - Stored row of the candidate
     - The candidate is neither of these

The same-context bypass thus takes priority. After two decisions in a row on one context, the write-back register
holds the context in use with a row one update behind the updated row, and that row must not join the OR. The sign
candidate takes the write-back register's row when the register is valid and holds the candidate's context, and its
stored row otherwise. The two lookups of the table start from the current row's state index at the start of the cycle
and are finished long before the decision, so a sign candidate and a next candidate of another context need no lookup
at all.

For example, in the top bitplane of a block whose coefficients (0, 0), (0, 1) and (0, 2) have no significant
neighbour, the first three significance decisions all use context 0. Decision 0 runs at state 0 and gives a 0 by an
MPS exchange, so the same-context bypass supplies the row of state 1 for decision 1, and the write-back register takes
context 0 with that row. Decision 1 also gives an MPS exchange. Its next candidate, context 0, is the context in use
and the one in the write-back register, so only the updated row is enabled, that of state 2 (Qe ``0x1801``, shift 3),
while the write-back register's row of state 1 and the stored row of state 0 are masked. Had both bypasses been
enabled, the OR of the rows of states 1 and 2 would have given a Qe of ``0x3C01``, which belongs to no state.

When a block starts, every context takes the initial row through the select above, the current row is loaded with
context 0 at that row, and the write-back register's valid bit falls. The first decision of a block is the
significance decision of (0, 0) in its top bitplane, which has no significant neighbour, so it always uses context 0.
The write-back register is valid only in the cycle after a decision, and a block start comes at least 10 cycles after
the last decision of the block before, so no update of that block can reach the new one through the bypass.

As an example, take a later bitplane of a row in which coefficients (0, 0), (0, 1), (0, 3) and (0, 4) are already
significant and positive, (0, 2) is not, and no coefficient of the next row is significant. Context 19 stands at
state 15 with MPS 0, and context 2 at state 3 with MPS 0. The refinements of (0, 0) and (0, 1) both see one
significant neighbour and use context 19, so the same context is used twice in a row. Both give MPS exchanges, which
take context 19 to state 16 and then 17. The significance decision of (0, 2) then uses context 2 with (0, 1) and
(0, 3) as significant neighbours. Its candidates are context 19 for the refinement of (0, 3), which sees (0, 4) and an
insignificant (0, 2), and sign context 15 (two positive neighbours).

.. list-table::
   :header-rows: 1
   :widths: 8 20 20 18 14 20

   * - Cycle
     - Decision
     - Row in use (context, state, Qe, shift)
     - Write-back register
     - Stored row of context 19
     - Next candidate and its row
   * - t
     - Refinement of (0, 0)
     - 19, 15, ``0x5401``, 1
     - (earlier update)
     - state 15
     - 19, state 16, the updated row (same-context bypass)
   * - t+1
     - Refinement of (0, 1)
     - 19, 16, ``0x5101``, 1
     - context 19, row of state 16
     - state 15
     - 2, state 3, read from its stored row
   * - t+2
     - Significance of (0, 2)
     - 2, 3, ``0x0AC1``, 4
     - context 19, row of state 17
     - state 16
     - 19, state 17, the write-back register's row (write-back bypass)

In cycle t the table looks up the rows of states 16 (NMPS) and 14 (NLPS) from the current row's state 15, and the MPS
exchange selects the row of state 16, which becomes the next current row and, one cycle later, the write-back
register's row. In cycle t+2 the stored row of context 19 is that of state 16, one update behind, and the write-back
bypass supplies the row of state 17 (Qe ``0x4801``, shift 1). If (0, 2) becomes significant, decision t+3 is its sign
decision with context 15, read from its stored row. A sign candidate is always a different context from the one in
use, because a sign decision can only follow a significance decision, so it needs only the write-back bypass.

Assertions in the table check at every decision that the row in use equals the table's row of its context's state
and the row that the context holds, counting a row that waits in the write-back register, that each selected
candidate lies in the range that its read covers, and that a sign candidate is only offered while the decision in
use has a significance context (0 to 8). A further assertion checks that each block starts from context 0 at state 0
with an empty write-back register. A read that ORed two rows fails the second check at once. A block start that
loaded a wrong row into every context would pass them all, because each row would still match its own state, and
only the comparison of the decoded words with the reference model finds it, in the second block of an engine.

The path through the loop inside one cycle is the 16-bit subtraction and the comparisons with Qe, the exchange
decision, and the selections that the decision drives. Each of these registers ends a path of the loop:

* the current row, through the selection between the next and the sign candidate's row, and, when the next candidate
  is the context in use, also through the update kind's select of the updated row, its AND with the same-context hit
  and the OR of the read ahead of that selection,
* the write-back register's row, through the update kind's select of the updated row,
* A and Chigh in the decoder, and the next bits and fill of the bit buffer in the unstuffer,
* the window registers of the context selector,
* the current word of the bitmap cache, through its clock gate's enable and the select of its next word, and the
  bitmap SRAM wrapper's input register, which takes the word with the sign bit of a sign decision that ends a group
  (see `Rows of two to four words`_),
* the packer's FIFO tail entry, which takes the word being formed at every decision, and the FIFO count, which the
  group end moves.

The same-context hit is a compare of the next candidate with the registered context number and settles with the
candidate, before the decision. After the comparisons the path into the current row therefore adds the update kind's
select, the AND and at least one OR level to the selection of the other loop paths, and the budget at 6.25 ns lists
it as a loop path of its own (see `Budgets at 6.25 ns`_).

Between blocks an engine makes no decision for 10 to 12 cycles when the next block already waits in its ring. The
ring port releases the finished block in the cycle after the last decision, or one cycle later when a write-bus word
takes that cycle, and reads the first word of the next one, which returns three cycles later. The unstuffer then
needs five cycles for the 15 bits of Chigh and the 15 bits of the first decision (see `Input ring`_ and `Unstuffer
and the bit stream`_). The gap is therefore 10 cycles, or 11 or 12 when write-bus words delay the release or the
first read.
These cycles lie outside the blocks' decision windows counted by PERF_CYCLES, and at 24,576 or more cycles per 64 x 64
block they do not lower the rate.

Bitmap memory
-------------

The bitmap SRAM holds the significance and sign bitmaps of one 64 x 64 block. The word at address
``{row[5:0], quarter[1:0]}`` holds the 16 significance bits of that row and quarter in bits 15 to 0 and the 16
matching sign bits in bits 31 to 16, so one word covers one output group. We call the quarter a group here, and a
row of width W has G = ceil(W / 16) groups.

The context of the coefficient in row r and group g needs three words: the above word (row r-1, already updated in
this bitplane), the current word (row r, as left by the previous bitplane) and the below word (row r+1, as left by
the previous bitplane). The cache holds only these words for the group being decided and for the next group, and
reads them from the SRAM shortly before they are needed. It keeps seven words and a small lookahead register in
flip-flops:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Contents
   * - ``current``
     - Current word of the group being decided, updated by each sign decision
   * - ``above``, ``below``
     - Above and below words of the group that the lookahead reads
   * - ``queue[0]``
     - Rows of one word: queue entry. Wider rows: current word of the next group, after the switch
   * - ``queue[1]`` to ``queue[3]``
     - Rows of one word: queue entries. Wider rows: above, current and below word of the next group
   * - ``lookahead``
     - Columns c+3 to c+6 of the three rows (significance and sign), column c+3 driving ``fetch_sig`` and
       ``fetch_neg``

The context selector takes column c+3 of the three rows while column c is decided. The cache serves it from the
lookahead register, which shifts by one column at each step and takes column c+7 from the words, so a word is
read out seven columns before its coefficient is decided. In the cycle of a row's last decision (column W-1) the
context selector also reads columns 0 to 2 of the next row's first group through the views (``above_*``,
``middle_*``, ``below_*``), combinationally, to form the first contexts of the next row. The next row's first group
must therefore be in its registers in that cycle, and with the step out of it the lookahead takes its columns 3 to 6.
The lookahead frees the words of a group four columns earlier than a direct selection would, and this margin is what
lets seven words cover the shortest rows below.

The above word is the row before in scan order. For row 0 that is row H-1 of the bitplane decoded before, and only
the block's first row has none, so its above word is zero. The context selector ignores the above word of row 0 and
the below word of row H-1, but the content still serves two cases: in a block of one row the current word equals
the above word, and in a block of two rows the below word equals it, because both are the other row as it was last
decided. The cache uses the above word for them and does not read them again.

Reads arrive three cycles after their request (SRAM_READ_LATENCY). A read is only requested into a register that is
already free, because a stalled loop could otherwise still need the old word when the new one arrives. In the first
bitplane the current and below words are zero instead of read, so the SRAM does not need clearing, and a word is read
only after the same block has written it. The words of rows and groups outside the block are never read or written,
because the SRAM still holds an earlier block's bits there. Nothing is read for the bitplane after the last decoded
one.

Rows of two to four words
~~~~~~~~~~~~~~~~~~~~~~~~~

A word of row r is written back in the cycle whose decision finishes its group (column 16g+15 or the last column),
straight into the SRAM wrapper's input register, so no separate write-back register is needed. Reads take the cycles
in which no group can end. The last decoded bitplane is written back too, because the next row reads its above words
from the SRAM in the same bitplane.

While group g is decided, ``queue[1]`` to ``queue[3]`` are filled with the three words of the next group, which is
group g+1 or, after the last group, group 0 of the next row. When the lookahead reaches the next group (the step
from column 16g+8), the above and below words move from the queue into ``above`` and ``below`` and the current word
into ``queue[0]``, and the queue starts on the group after. When group g ends, ``current`` is written back and takes
``queue[0]``. At the end of a row the whole next group moves at once. For W = 64 one row goes as follows, with the
column equal to the cycle when the loop does not wait:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Column
     - Bitmap port and registers
   * - 0 to 2
     - Read (r-1, 1), (r, 1) and (r+1, 1) into the queue
   * - 8
     - Lookahead switches to group 1. Read (r-1, 2), (r, 2), (r+1, 2) in columns 9 to 11
   * - 15
     - Write (r, 0). ``current`` takes (r, 1)
   * - 24, 31
     - Switch to group 2 and read group 3. Write (r, 1)
   * - 40, 47
     - Switch to group 3 and read (r, 0), (r+1, 0) and (r+2, 0) for the next row. Write (r, 2)
   * - 63
     - Write (r, 3). The next row starts with its first group in place

A row thus takes three reads and one write per group. The tightest case for the reads is a last group of one column,
as in W = 33. There the lookahead switches to group 2 in column 24 and needs only column 32 of it, and the reads of
the next row's first group go out in columns 25 to 27, which puts the last word in place in column 31, one cycle
before the row ends in column 32.

In rows of two words (W = 17 to 32) the next row's first group is read while the current row's group 0 is still
being decided, so its above word, (r, 0), would be read before it is written. The cache copies it from ``current``
into ``queue[1]`` in the step that ends group 0, in which the same word goes to the SRAM, and does not read it. The
copy also serves as the next row's current word in a block of one row. Group 1 of the next row is read at the start
of that row, after row r has been written back completely. For W = 17 the reads of (r+1, 0) and (r+2, 0) go out in
columns 9 and 10 and are in place in columns 13 and 14. The copy is made in the step from column 15, which always
comes before the row's last column 16, so it needs no margin of its own.

Blocks of four rows or fewer and more than 16 columns now use the SRAM in the same way and do not wait either. A
read can follow the write of the same word by one cycle, for example (r, 1) of a 17-wide row, written in its last
column and read in column 0 of the next row. That is enough, because both requests pass the wrapper's input
register in order.

Rows of one word
~~~~~~~~~~~~~~~~

In blocks of at most 16 columns every row is one word, and the rows move up as a whole: at the end of row r,
``above`` takes the updated current word, ``current`` takes ``below`` and ``below`` takes the head of a queue of
four words, which holds the following rows. Each row needs one write-back and one read. The write-back of row r
goes out from ``above`` in the cycle after the row's end, and reads take the other cycles. A row's word is read only after it
has been written back, so the queue reaches at most H-1 rows ahead of the current row, and the row H-1 ahead, which
is row r-1 of the same bitplane, is copied from ``above`` instead of read. In blocks of five and six rows every row
is therefore copied, and only taller blocks read. The last decoded bitplane is not written back in these blocks.

Blocks of four rows or fewer and at most 16 columns keep all their rows in flip-flops across bitplanes and never use
the SRAM. At the end of row r, ``above`` takes the updated current word as before, and the rest moves as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Rows
     - At the end of a row
   * - 1
     - ``current`` keeps its updated word, which is the next row
   * - 2
     - ``current`` takes ``queue[1]``, which takes the updated current word. The below word is read from ``above``
   * - 3
     - ``current`` takes ``below``, ``below`` takes ``queue[1]`` and ``queue[1]`` takes the updated current word
   * - 4
     - ``current`` takes ``below``, ``below`` takes ``queue[1]`` and ``queue[1]`` takes the old ``above``

Hazards and checks
~~~~~~~~~~~~~~~~~~

The schedule is fixed by the column, and only the rows of width 1 wait for the port (see `Narrow rows`_). The unit
asserts that the words of a group are in place when the lookahead switches to it and in the last column of a row,
that no read is requested into a register still in use or in a cycle in which a write can happen, that no row
outside the block is read, and that the above word of rows of two words is never read. The engine unit testbench
checks that every bitmap read finds a word that the same block has written, and holds the decision window of every
block to one decision per cycle, except rows of width 1 in blocks of seven rows or more. Its cases cover the widths
1, 2, 15, 16, 17, 32, 33, 48, 49 and 64 on blocks of one to six rows and of 64 rows, small blocks of several
bitplanes, and truncation bitplanes in the middle of a block.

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
within the block has been decided, and the last word of the block carries ``tlast``. Within a block the order is
fixed: bitplanes from the top down to the truncation bitplane, then rows, then groups. An engine finishes one block
before it starts the next. Words of blocks decoded on different engines interleave in any order, since engines
finish at different times, and the inverse transform sorts them by tag.

Each engine sends its words over a link of its own to a landing buffer in the merger, which sits in the centre
column. The link has one register stage in each tile that it crosses, as on the write bus, and no ready travels back
along it. The engine holds output credits instead, one for each free entry of its landing buffer. It spends one for
each word that it sends and gets one back for each word that the merger takes out of the buffer.

The packer builds the current group in a 32-bit assembly register and pushes finished words into a two-entry FIFO.
The FIFO's tail entry takes the word being formed at every decision, so the group end, which the decision itself
settles late in the cycle, only moves the count. While a credit is left, the head word is copied into the send
register, which drives the link for one cycle next to a valid flag. The valid flag and the credit counter run on the
ungated clock (see `Clock gating`_). While the FIFO is full and no credit is left, the engine gate stops every
decision, whether it would end a group or not, because a significance decision in a group's last column settles the
group end too late in the cycle to hold it alone. This is the output hold of the decision window.

The merger grants one engine with a waiting word in each cycle, in round-robin order, while its skid register is
empty. The grant depends on registers only: the skid register's valid flag, the last grant, and a waiting flag for
each landing buffer, which is registered from the buffer's next count and so equals a count above 0. A grant moves
the landing buffer's read pointer and sets the credit register, which returns the credit. Its word goes into the
output register that drives ``m_axis`` when that register is empty or its word is taken in this cycle, and into the
skid register otherwise. A cycle that finds the skid register full grants nothing, and the output register takes the
skid register's word as soon as it is free.

``m_axis_tready`` therefore steers only the output stage. It passes a few gates into the load of the output register
and ``m_axis_tvalid`` (59 flip-flops), the skid register's valid flag, the enable of the skid register's clock gate and
the transfer flag from which BLOCKS_OUT counts, and it reaches none of the landing buffers' pointers and counts, the
credits or the round-robin state. The transfer flag registers ``m_axis_tvalid & m_axis_tready & m_axis_tlast``, and
the 32-bit count adds it one cycle later. BLOCKS_OUT thus counts a block one cycle after its last word has left, and
never while that word still waits in the skid register.

With ``m_axis_tready`` high the skid register stays empty, and each word reaches the output register at the end of the
cycle of its grant, as in release 2.1. The merger's output matched that of release 2.1 cycle for cycle over 50,000
cycles in this case (commit 9c37c6c). When ``m_axis_tready`` falls, the merger grants at most one more word, into the
skid register, and then stops. The merger then holds at most 4 x 4 + 2 words, one more than in release 2.1, and as a
word granted in a stalled cycle waits in the skid register instead of its landing buffer, the interleaving of the
engines' words under back-pressure can differ from that of release 2.1. The order within a block and among the words
of one engine does not change. The skid register lies behind the grant, and its word has already returned its credit,
so the credits and the depth of the landing buffers are not affected by it (see `Credit round trip`_).

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 10 38

   * - Register
     - Place
     - Words
     - Bits
     - Loaded
   * - Group assembly
     - packer
     - 1
     - 32
     - at each decision, cleared at the group end
   * - FIFO entry
     - packer
     - 2
     - 58
     - tail entry, at a decision or an empty-block word
   * - Send register
     - packer
     - 1
     - 58
     - when the head word is sent
   * - Link stage
     - each tile crossed
     - 1
     - 59
     - every cycle, with the valid flag
   * - Landing entry
     - merger, per engine
     - 4
     - 58
     - tail entry, when a word arrives
   * - Waiting flags
     - merger, per engine
     -
     - 1
     - every cycle, from the landing buffer's next count above 0
   * - Skid register
     - merger
     - 1
     - 58 + 1
     - the word when a grant meets an output register whose word is not taken, the valid flag every cycle
   * - Output register
     - merger
     - 1
     - 58
     - while it is free, from the skid register if that is full and from the grant otherwise, with ``m_axis_tvalid``
   * - Transfer flag
     - merger
     -
     - 1
     - every cycle, from ``m_axis_tvalid & m_axis_tready & m_axis_tlast``, for BLOCKS_OUT

A word register of 58 bits with a load multiplexer costs about three cells per bit in this kit (the flip-flop, an
AND-OR-invert gate and an inverter). The FIFO entries, the send register, the landing entries and the skid register's
word are therefore each loaded through a clock gate of their own (``edec_clock_gate``, opened by ``scan_en`` like all
gates), and their flip-flops have no load multiplexer. A count or a valid flag guards each of these registers, so no
unwritten value is ever read, and only the skid register's word has a reset. Its gate opens only in a cycle in which a
grant meets an output register whose word is not taken (``skid_fill``), so ``m_axis_tready`` reaches this one gate
enable as well. The output register stays on the ungated clock, so that the timing of the ``m_axis`` pins does not
change.

A core reset clears every register of the merger that holds or announces a word or a credit: the landing buffers'
counts and pointers, the waiting flags, the last grant, the credit register, the skid register's word and valid flag,
the output register with ``m_axis_tvalid``, the transfer flag and BLOCKS_OUT. Words held anywhere in the merger are
dropped, and after the release no word leaves and no credit returns until an engine sends a new word. Without its
reset, a waiting flag set before the reset would survive it, because a grant during the reset wraps the empty
buffer's next count to 7, and after the release the merger would send stale words and return credits that no packer
had spent.

Credit round trip
~~~~~~~~~~~~~~~~~

The number of credits follows from the time that a credit takes to come back. For an engine h tiles away from the
centre column (h = 0 for the engines next to it, engines 1 and 2, and h = 1 for engines 0 and 3 with four engines):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - t
     - The packer sends the head word and spends a credit
   * - t + 1
     - The word is in the send register
   * - t + 1 + h
     - The word reaches the merger and is written into a landing entry at the end of the cycle
   * - t + 2 + h
     - The merger grants the word at the earliest, and takes it out of the landing buffer
   * - t + 3 + h
     - The credit leaves the merger from a register
   * - t + 3 + 2h
     - The credit reaches the packer and is counted at the end of the cycle
   * - t + 4 + 2h
     - The credit can be spent again

A credit therefore comes back 4 + 2h cycles after it was spent, and an engine with C credits sends at most C words in
4 + 2h cycles. A block of width 1 with at most four rows gives a word at every decision, so one decision per cycle
next to the centre column needs four credits, and OUT_CREDITS = 4 is also the depth of each landing buffer. Fewer
entries would hold the loop of engines 1 and 2 in such rows. Engines 0 and 3 send two words in three cycles with the
same four credits (see `Narrow rows`_). Six entries would let it run such rows at full rate for two more entries (116
flip-flops), and three would leave it one word every two cycles, the most that rows of width 2 give, with no room
for the bursts of the other engines. We keep four for every engine, so the decision windows stay as they are given
under `Narrow rows`_ and `Decision window`_.

The tag, the bitplane and the group travel with every word and are stored in every entry. Rebuilding them in the
merger would save less than it seems. A landing buffer can hold four words of four different blocks (empty blocks and
blocks of a single word), so each entry would still need the tag and the bitplane, 17 of the 25 bits, and the group
could only be counted in the merger if it also knew the width and height of each block. For the same reason each FIFO
entry holds the whole word, because the sequencer has moved on by the time that a waiting word is sent. The group
assembly cannot live in the FIFO's tail entry either, since the decisions of the next group go on while both FIFO
entries are full.

Example
~~~~~~~

Engines 1 (words A0, A1, ...) and 2 (words B0, B1, ...) have a word ready to send in every cycle, as in rows of width
1, and ``m_axis_tready`` is low in cycles 5 to 7. Credits are counted at the start of each cycle, the landing
columns list the words that wait in each buffer, head first, and the skid and ``m_axis`` columns the words held there
at the start of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 7 7 9 9 17 17 9 9 12

   * - Cycle
     - Ready
     - Credits
     - Sent
     - Landing 1
     - Landing 2
     - Granted
     - Skid
     - ``m_axis``
   * - 0
     - 1
     - 4, 4
     - A0, B0
     -
     -
     -
     -
     -
   * - 1
     - 1
     - 3, 3
     - A1, B1
     -
     -
     -
     -
     -
   * - 2
     - 1
     - 2, 2
     - A2, B2
     - A0
     - B0
     - A0
     -
     -
   * - 3
     - 1
     - 1, 1
     - A3, B3
     - A1
     - B0 B1
     - B0
     -
     - A0
   * - 4
     - 1
     - 1, 0
     - A4
     - A1 A2
     - B1 B2
     - A1
     -
     - B0
   * - 5
     - 0
     - 0, 1
     - B4
     - A2 A3
     - B1 B2 B3
     - B1
     -
     - A1
   * - 6
     - 0
     - 1, 0
     - A5
     - A2 A3 A4
     - B2 B3
     -
     - B1
     - A1
   * - 7
     - 0
     - 0, 1
     - B5
     - A2 A3 A4
     - B2 B3 B4
     -
     - B1
     - A1
   * - 8
     - 1
     - 0, 0
     -
     - A2 A3 A4 A5
     - B2 B3 B4
     -
     - B1
     - A1
   * - 9
     - 1
     - 0, 0
     -
     - A2 A3 A4 A5
     - B2 B3 B4 B5
     - A2
     -
     - B1
   * - 10
     - 1
     - 0, 0
     -
     - A3 A4 A5
     - B2 B3 B4 B5
     - B2
     -
     - A2
   * - 11
     - 1
     - 1, 0
     - A6
     - A3 A4 A5
     - B3 B4 B5
     - A3
     -
     - B2
   * - 12
     - 1
     - 0, 1
     - B6
     - A4 A5
     - B3 B4 B5
     - B3
     -
     - A3

Both engines spend all four credits in the first cycles and then get about one credit every other cycle, as the
merger alternates between them. When ``m_axis_tready`` falls in cycle 5, A1 stays on the output, and B1, whose grant
comes in the same cycle, goes into the skid register. Its credit returns to engine 2 as usual, which sends B5 in cycle
7. The grants then stop while the skid register is full. The words already sent still land, so in cycle 9 both
buffers hold four words and both engines have no credit left, which is the fullest state that the credits allow, with
one word more in the skid register until cycle 8. In cycle 8 the output takes B1 from the skid register and the merger
grants nothing, and from cycle 9 on one word is granted and leaves per cycle. Each engine can send again two cycles
after a grant of its own, and the engines resume in cycles 11 (engine 1) and 12 (engine 2). The skid register costs the
output no cycle, because the word that it takes in cycle 5 is the one that the output takes in cycle 8. With
``m_axis_tready`` high throughout, the skid register stays empty, and the two engines share one word per cycle from
cycle 4 on.
The merger bench (``tb/edec_merge_tb.sv``) replays this example and checks the word on ``m_axis`` in each cycle.

Hazards
~~~~~~~

* A word that reached a full landing buffer would overwrite a word not yet granted. This happens only if the packers
  hold more credits than the buffer has entries, for example after a credit returned twice or with OUT_CREDITS above
  the buffer depth. The merger asserts that no word arrives at a full buffer and that its count stays within the
  depth, and the packer asserts that its credit count never exceeds OUT_CREDITS, so a credit returned with all
  credits present is reported in the cycle where it arrives.
* A gated register repeats its last event while its clock is stopped. The packer counts a send, sets the valid flag
  and spends a credit only with the engine gate open, and an assertion checks that no word is sent with it closed.
  The send register's own gate sits behind the engine gate, so it loads only in a cycle where the send counts.
* The grant is one-hot, which an assertion in the merger checks, so two engines never share a cycle of the output.
* A grant into a full skid register would overwrite its word, and a skid register filled while the output is free
  would hold a word back out of order. The merger asserts that the skid register never fills while it is full, that
  it holds a word only behind a full output register, and that the words held in the two registers change at each
  edge by the grants less the transfers, so a word that the output register fails to take from the skid register is
  reported. It also asserts that each waiting flag equals its buffer's count above 0 and that no grant finds its
  buffer empty.

These assertions run in every bench run. The merger bench adds random senders and random ``m_axis_tready`` with the
buffers often full, and checks that every word arrives once and in order per engine, that each engine holds its four
credits again after a drain, that an engine alone sends one word per cycle next to the centre column and two in
three cycles one tile further out, and that no more than one word waits beyond the landing buffers and the output
register. Its cases also drop ``m_axis_tready`` in the cycle of a word with ``tlast`` and assert ``rst_n`` with the skid
register full and words in the landing buffers, and BLOCKS_OUT must equal the blocks seen before the reset and at the
end of the run. The reset case checks that
the waiting flags, the skid register and ``m_axis_tvalid`` are clear during the reset, that no word appears after the
release before a new one is sent, and that no engine ever holds more than its four credits. Copies of the merger whose
grant ignores a full skid register, whose waiting flags lag the counts by a cycle, or whose output register never
takes the skid register's word each fail the bench and an assertion (``make merge-bench-fails``).

Registers and the configuration crossing
----------------------------------------

The register file runs on ``reg_clk``. Field layouts, reset values and access are in the interface specification.
Version 2 of the register map, which the metal-only ECO builds (see `Metal-only ECO`_), adds a clear of the stream
errors by a write to STATUS and reads 2 in the ID version field. Everything else is the same in both versions.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Address
     - Register
     - Purpose
   * - 0x00
     - ID
     - Identification, NUM_ENGINES and version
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
     - CFG_CURRENT, stream error seen (cleared by a write in version 2), core ready, STALE, engine busy
   * - 0x05, 0x06
     - ERR_COUNT, ERR_INFO
     - Stream error count, tag and code of the last error
   * - 0x07, 0x08
     - BLOCKS_IN, BLOCKS_OUT
     - Blocks assigned and blocks completed since the core reset
   * - 0x10 + 2e, 0x11 + 2e
     - PERF_DECISIONS, PERF_CYCLES
     - Decisions of engine e, and cycles inside its blocks' decision windows

The crossing (``edec_cfg_sync``) runs continuous four-phase rounds between the two clocks. Each direction has one
held copy, in the clock domain that sends it, and the receiving side takes its value straight from that copy in a
cycle that its synchronized request or acknowledge qualifies. The register side keeps a second copy of the status,
from which every status read is answered. Only the request, the acknowledge and the core's ready flag pass through
synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 24 10 16 26 24

   * - Register
     - Clock
     - Bits
     - Loaded
     - Reset
   * - Pending clear (``clear_pending``), version 2
     - ``reg_clk``
     - 1
     - Set by a clear, cleared at each load of the launch register unless a clear sets it at the same edge
     - 0
   * - Request (``round_request``) and its synchronizer in the core side
     - ``reg_clk``, ``clk``
     - 1 + 2
     - At the start and the end of each round
     - 0, only while both resets are applied (see `Handshake reset`_)
   * - Acknowledge (``round_ack``) and its synchronizer in the register side
     - ``clk``, ``reg_clk``
     - 1 + 2
     - In the capture cycle, and when the request is seen low
     - Acknowledge 0 and synchronizer 1, only while both resets are applied
   * - Launch register (``config_held``)
     - ``reg_clk``
     - 18, 19 in version 2
     - At the start of each round
     - ENABLE 0, in version 2 also the clear bit, other bits none
   * - Core configuration (``core_enable``, ``core_trunc``, ``core_width``, ``core_height``)
     - ``clk``
     - 18
     - In the capture cycle
     - ENABLE 0, TRUNC 0, width and height 63
   * - Clear pulse (``core_error_clear``), version 2
     - ``clk``
     - 1
     - Every edge, from ``capture & config_held_clear``
     - 0
   * - Last cycle's error (``error_fire_last``, in the distributor), version 2
     - ``clk``
     - 1
     - Every edge, from ``error_record``
     - 0
   * - Snapshot (``status_held``)
     - ``clk``
     - 97 + 65 per engine, 357 with four engines
     - In the capture cycle
     - None
   * - Ready flag (``core_ready``)
     - ``clk``
     - 1
     - Set in the capture cycle
     - 0
   * - Status copy (``status_copy``)
     - ``reg_clk``
     - As the snapshot
     - At a round end after the ready flag was seen
     - 0
   * - Copy age (``copy_age``)
     - ``reg_clk``
     - 4
     - Every edge, holding at 15
     - 15
   * - Performance counters
     - ``clk``
     - 66 per engine
     - Every cycle
     - 0

The register side loads the launch register from the register file and raises its request at the same edge. The
core side sees the request through its two-stage synchronizer, and in the first cycle that shows it, the capture
cycle, it loads its configuration from the launch register and the snapshot from the status inputs and the
performance counters, sets the ready flag and raises its acknowledge. The register side sees the acknowledge
through its own synchronizer and drops the request. At the next edge, the round end, it takes the status copy from
the core's snapshot if it has seen the ready flag, and updates CFG_CURRENT and the copy age. The core side drops the
acknowledge when it sees the request low, and the register side starts the next round when it sees the acknowledge
low. A write therefore reaches the core in the first round that starts after it, and each round resends the whole
configuration, so the core recovers its copy after either reset without help from software. Neither reset alone
stops the rounds (see `Handshake reset`_). The launch register sits behind a clock gate that opens at the round start,
the core configuration and the snapshot share one that opens in the capture cycle, and the status copy has one that
opens at the round end. All three gates open with ``scan_en``.

CFG_CURRENT follows the writes to CTRL, TRUNC and GEOM. The launch register takes the register file's values from
before the round-start edge, so a write that takes effect at that edge or later is not in the round. Such a write
clears CFG_CURRENT and marks the round as stale, and a round end sets CFG_CURRENT only when its round is not stale.
The register file flags a write one edge after it takes effect, so a flag seen at the round-start edge belongs to a
write that is already in the launch register and does not mark the round. A flag seen at the round-end edge still
marks the round that ends there, because the clear takes priority over the set, so CFG_CURRENT stays 0. For example,
a TRUNC write that takes effect at R0 to R3 of the round below clears CFG_CURRENT, the round end at R4 leaves it at 0
(for a write at R3 the flag arrives with the round end), and the end of the next round at R10 sets it, after the core
has captured the new value at about R6 + 20 ns. A write that takes effect at R4 or R5 is flagged after the round end
and is in the launch register of the round that starts at R6.

A read of address 0x04 or above takes its word from the status copy through the read multiplexer into ``reg_rdata``
and is answered at the next edge, like every other access, whatever ``clk`` does. The copy is taken at R4 in the
table below. The core's snapshot has then been still since the capture before R1 and stays so until the capture of
the next round after R6, so the copy samples a bus that is still for at least two register cycles on either side of
its edge. The path from the snapshot into the copy is a crossing path like the configuration bus, and the
constraints bound it in the same way. All bits of the copy load through one clock gate, so a copy is taken whole or
not at all.

We keep both copies of the status because neither can do the work of the other. The status inputs and the counters
change in any core cycle, so the core must hold a still copy while the register side samples it. The core's copy in
turn changes in each round, so a read that took its word straight from it would have to wait for an open round to
end, which never happens while ``clk`` is stopped. The register side's copy costs 357 flip-flops with four engines,
and in return no register access depends on the core clock.

The core's snapshot is not always whole. A core reset asserted in the capture cycle reaches the counters and the
other status sources at different times, so the capture can take some values from before the reset and some that
are already cleared. The ready flag, which lets the distributor accept blocks and shows as STATUS bit 2 one round
later, also marks a snapshot that a capture has filled with no core reset acting. A capture sets it and ``rst_n``
clears it asynchronously, so it is 0 from the assertion of a core reset until the first capture after the release.
The flag passes a two-stage synchronizer of its own, and the register side takes the copy at R4 only if the flag's
first stage sampled it set at R2. The flag rises in the same core cycle as the acknowledge, and the register side
looks at it one edge later than at the acknowledge, so a flag set with the acknowledge is seen even when its
synchronizer resolves one edge late. A reset within the capture cycle can leave a short pulse on the flag before its
clear acts. The flag's first stage samples the flag that decides the copy one cycle after the acknowledge's first
stage has taken the acknowledge of that capture, so the pulse is over long before and is never seen.

STALE comes from the copy age, a 4-bit counter on the register side. It is set to 1 when the copy is taken and to
15 at a round end without a copy or by ``reg_rst_n``, and otherwise counts up by one at each edge and holds at 15.
STALE is the counter at 15. At a read the counter holds the number of cycles from the copy edge to the edge at which
the read is answered, so STALE reads 1 when the copy is 15 or more cycles old. The threshold follows from the longest
interval between round ends while ``clk`` runs at least as fast as ``reg_clk``:

* The request falls at R3. The core sees it low at its second edge after R3 and drops the acknowledge at its third,
  at most three core cycles later, which is at most three register cycles.
* The register side samples the low acknowledge at its first edge after the fall, at R3 + 3 at the latest, sees it at
  the edge after and starts the next round one edge later, at R3 + 5 at the latest. When the core's third edge
  coincides with R3 + 3, as with a ``reg_clk`` divided from ``clk`` in phase, the acknowledge falls just after that
  edge and is sampled at R3 + 4, which the bounds count as a synchronizer one edge late.
* The capture follows the round start in the same way within three register cycles, so the request falls at most
  five cycles after the start, and the round ends one edge after that.

Round ends are therefore at most 10 cycles apart, and 14 when each of the four synchronizer passes of a round
resolves one edge late. With the nominal clocks three core cycles take 21.4 ns, less than one register cycle, and
round ends are 6 cycles apart, as in the table below. A copy age of 14 is the oldest reached while both clocks run,
so STALE, at 15, never reads 1 in normal operation. The core takes its snapshot less than one register cycle before
the first stage of the acknowledge synchronizer samples it, or two with a late stage, and the copy edge comes three
cycles after that sample. A read that finds STALE at 0 therefore returns a snapshot at most 14 + 5 = 19 register
cycles old.

The table shows one round with the nominal clocks. About 5.6 core cycles fall into one register cycle, and the
core side's steps are listed with the register cycle in which they happen.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register side at this ``reg_clk`` edge
     - Core side before the next edge
   * - R0
     - Round start. The launch register is loaded and the request rises.
     - The request passes two synchronizer stages. The third core edge, 15 to 22 ns after R0, is the capture
       cycle: the core configuration and the snapshot are loaded, the ready flag is set and the acknowledge rises.
   * - R1
     - The first stages of the acknowledge and flag synchronizers take the acknowledge and the flag.
     - Snapshot still
   * - R2
     - The acknowledge is seen. The first stage of the flag synchronizer samples the flag that decides the copy.
     - Snapshot still
   * - R3
     - The request falls.
     - The request passes two synchronizer stages and the acknowledge falls.
   * - R4
     - Round end. The status copy is taken if the flag was seen, and CFG_CURRENT and the copy age are updated. The
       first stage takes the low acknowledge.
     - Snapshot still
   * - R5
     - The low acknowledge is seen.
     - Snapshot still
   * - R6
     - Round start of the next round (as R0).
     -

A round thus takes six register cycles, or seven or eight when a synchronizer stage resolves one edge late. No
register access waits for a round. The performance counters and the decision loop do not wait for the crossing
either, so every engine keeps its one decision per cycle. Each 32-bit counter steps its upper half on a registered
flag that marks the lower half as all ones, which is the two extra bits per engine in the table, so that no carry
runs through all 32 bits in one core cycle.

Handshake reset
~~~~~~~~~~~~~~~

The request and the acknowledge form a four-phase handshake, and each side sees the other's steps only through its
synchronizer. A reset of one side that preset its half, for example to "captured, acknowledge given" or to "request
low", could give an acknowledge that answers no request, or drop a request whose acknowledge is still on its way,
while the other side is in the middle of a round. The other side would take it for the next step of the round, and
the two sides would then stay one phase apart, with rounds of two register cycles and copies taken while the core
captures. So neither reset alone touches the handshake. The request, the acknowledge and their synchronizers are
reset only while both resets are applied, through one kit OR cell of the two synchronized resets, to a request and an
acknowledge of 0, a request synchronizer of 0 and an acknowledge synchronizer of 1.

The release of either reset ends the handshake reset, and it finds each of these registers with its input at its
reset value. The request stays 0 until the second register edge after the release, because the acknowledge
synchronizer leaves reset at 1, so when the register reset ends first, the core side's registers, whose release is
not timed to ``clk``, all have inputs of 0. When the core reset ends first, only the first stage of the acknowledge
synchronizer can take a new value at once, and that stage is there to settle. The release's paths into the other
clock are bounded like the crossing's other paths (see `Clocks`_). A handshake that never had its reset starts in an
unknown state, so the integration notes ask for both resets together once after power-up and after a scan test.

Core reset alone
~~~~~~~~~~~~~~~~

While ``clk`` runs, the core side answers each request during ``rst_n`` as at any other time, so the rounds go on and
keep their length, and each capture still loads the snapshot. The reset holds the ready flag at 0 and the core
configuration at its reset values, so a round whose flag the register side samples after the assertion ends without
a copy, and no capture loads the configuration until the reset has ended. The snapshot has no reset, and the core
reset does not touch the register side's copy. The outcome at the round that the assertion meets depends on its
phase, given by the edges of the table above.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - ``rst_n`` asserted
     - Status copy at R4
     - STALE
   * - From R0 to the end of the capture cycle
     - None. The copy keeps the previous round's snapshot.
     - 1 for reads answered after R4
   * - After the capture cycle and before R2
     - None. The round's snapshot is whole, but the flag is already clear when it is sampled.
     - 1 for reads answered after R4
   * - At R2
     - Either of the rows beside it, as the flag's first stage settles
     -
   * - After R2 and up to R4
     - The round's snapshot, taken before the reset
     - 1 once a later round has ended without a copy
   * - After R4 and before the next R0
     - The copy of R4 stands. The next round ends without a copy if its capture falls in the reset, as in the first
       row, and otherwise its copy takes the cleared counters with STATUS bit 2 at 0.
     - 1 once a later round has ended without a copy

Every round that ends while the reset lasts ends without a copy, so STALE reads 1 from the first of them until the
first copy after the release. The first capture after the release takes core ready 0 and the cleared counters and
sets the ready flag, so its round's copy reads STATUS bit 2 as 0, and the bit reads 1 from the next copy on. A reset of
any length ends so. A short one that meets no capture, asserted after R4 and released before the next capture, ends no
round without a copy, and the next copy still reads bit 2 as 0, because the reset cleared the flag. We drop the
snapshot of a round that the reset reaches between the capture and R2 although it is whole, because the register side
cannot tell it from one whose capture the reset cut. A fresh copy follows one round after the release anyway.
CFG_CURRENT follows the rounds as usual, so it may read 1 while the core is in reset with its reset values. No block is
accepted before the first capture after the reset has delivered the configuration, so a host that waits for
CFG_CURRENT before it sends a block still gets the new values. While ``clk`` is stopped the open round waits for its
capture, as at any other time, and the reset ends two ``clk`` edges after the restart.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` clears CFG_CURRENT, the round-end flag, the ready flag's synchronizer and the status copy, sets the copy
age to 15 and clears the launch register's ENABLE. It touches neither the request nor the acknowledge, so the rounds
go on through the reset and the core captures in each as usual. An access in the first cycle after the reset reads 0
from BLOCKS_IN and ``0x00000008`` from STATUS. The first round end after the reset at which the ready flag is seen
takes a copy of the core's snapshot, with its counters unchanged, and STATUS then reads ``0x00000004``, or
``0x00000005`` once a round that started after the reset has ended. The core's snapshot is not touched by the register
reset.

Every round start loads the launch register, also during the reset, when the register file holds its reset values. A
load at the edge where the reset is asserted can take a mix of old and reset values of TRUNC and GEOM. Each bit has
settled long before the core samples it a synchronizer's delay later, the core takes the mix whole, as it would take
two writes that reach it in different rounds, and the next round start replaces it. The clear of ENABLE is the one
change of the launch register that the core can sample outside a load. It is a single bit, either value makes a whole
configuration with the other bits, and the distributor registers the core's ENABLE again before it uses it. A round
that is open when the reset ends may carry values from before the reset, so the reset marks the round as written, and
CFG_CURRENT rises at the end of the first round that starts after the reset, at the earliest. In version 2 the reset
also clears the launch register's clear bit and the pending clear, with the outcome given under `Error clear`_.

A capture that the core owes when ``clk`` has stopped belongs to the open round, which the reset leaves open, so it
comes after the restart, whenever that is and at whatever rate ``clk`` then runs, and takes a launch register that only
a later round start changes. After power-up, the handshake reset keeps the first round from starting before both
resets have been applied, and that round already loads the register file's values.

Error clear
~~~~~~~~~~~

In version 2 a register write clears the stream-error flag (``error_seen``) and the error count (``error_count``) of
the distributor. The clear travels to the core as one more bit of the launch register, so it reaches the core in the
same round and at the same capture as a configuration written at the same time.

* The register file decodes a write to STATUS with bit 1 at 1 into ``status_clear``, which is high for one
  ``reg_clk`` cycle (``access & write & address == ADDR_STATUS & write_data[1]``). The crossing sets ``clear_pending``
  at the edge where the write takes effect, the edge at which ``reg_ack`` rises.
* At the next edge that loads the launch register (``launch_load``), ``config_held_clear`` takes the flag and the flag
  is cleared. The launch register takes the flag as it stood before that edge, so a clear that sets the flag at the
  same edge stays pending for the following round. Clears written between two loads set the flag once and are one
  clear.
* ``config_held_clear`` is clocked by the launch register's clock gate and reset by ``reg_rst_n`` like ENABLE. It
  holds its value from the round start until the next load, like the other launch bits.
* At every ``clk`` edge the flip-flop ``core_error_clear``, on the ungated ``clk`` and reset by ``rst_n``, takes
  ``capture & config_held_clear``. It is thus 1 for the one cycle after the capture cycle of a round that carries the
  clear, the clearing cycle, and it drives the distributor's ``error_clear``.
* The distributor's flip-flop ``error_fire_last``, also on the ungated ``clk`` and reset by ``rst_n``, takes
  ``error_record`` at every edge, so in the clearing cycle it holds the error recorded in the capture cycle. At the end
  of the clearing cycle the distributor sets ``error_seen`` to ``error_record | error_fire_last`` and ``error_count``
  to ``error_record + error_fire_last`` (0, 1 or 2), and loads ERR_INFO only when an error is recorded, as before (see
  `Stream errors`_).

The clear needs no synchronizer of its own. The core reads ``config_held_clear`` only through ``capture``, which its
synchronized request qualifies, at a time when the register side holds the launch register still, so the bit crosses in
the same qualified way as ENABLE, TRUNC and GEOM. Its path from the launch register through the AND into
``core_error_clear`` is a crossing path like the configuration bus, and the constraints bound it in the same way. The
pulse lasts exactly one core cycle, because ``capture`` does. The clear needs no acknowledge of its own either, because
the round's handshake already keeps the launch bit still until the core has captured it. A separate handshake would cost
two more synchronizers and a second round trip for nothing that the round does not already give.

The snapshot of the round is taken at the capture edge, one cycle before the clear acts, from the error registers'
outputs before that edge. It holds every error up to the cycle before the capture cycle, and the clear removes exactly
these. An error recorded in the capture cycle reaches the error registers at the capture edge, after the snapshot has
sampled them, and one recorded in the clearing cycle later still. The new count starts with both, the first through
``error_fire_last``, so every error shows either in the snapshot of the round that carries the clear or in the count
after the clear, and none in both. The next round's snapshot holds that count with the errors recorded since. Without
``error_fire_last`` the cycle by which the registered pulse trails the snapshot would lose an error of the capture
cycle, which only ERR_INFO would still show. Errors can be recorded in consecutive cycles, for example for one-word
blocks (``tlast`` on header word 0) that arrive one per cycle, so the count after the clear can be 2. The next capture
needs the request to fall and rise again, several register cycles later, so the clearing cycle is over long before it.
The time after which reads return cleared-or-newer values therefore depends on the rounds alone, and the interface
specification, section Stream error clear, derives it.

The resets and a stopped clock act on the clear as follows:

* Register reset. ``reg_rst_n`` clears ``clear_pending`` and ``config_held_clear`` asynchronously. A clear that the core
  has captured stands, and one that it has not yet captured is dropped, whether it was still pending or rode the round
  that was open at the assertion, a capture that a stopped ``clk`` owes included. Every load after the assertion takes
  the cleared ``clear_pending``, so no capture after the reset takes a clear until one is written after it, and the
  first round that starts after that write's acknowledge carries it. Without the reset of the bit a clear written before
  the reset would still reach the core, and after power-up an unknown clear would.
* Register reset meeting a capture. The clear bit falls asynchronously, so a capture edge that meets the fall can make
  ``core_error_clear`` take either value. It is the only flip-flop that samples the bit, and the 17 error registers all
  take its output one cycle later, so the flag and ERR_COUNT are either both cleared or both kept. Like ``core_enable``,
  which the distributor registers again, the flip-flop has the rest of its cycle, less its path into the error
  registers, to settle if the fall meets its setup window. This is why the pulse is registered. Taken straight from
  ``capture & config_held_clear``, it would reach the 17 registers with different delays, and a fall within that spread
  could leave ERR_COUNT a mix of old and cleared bits. The case arises only when a register reset meets the capture of a
  round that carries a clear, and the interface tells the host to write the clear again after a register reset if STATUS
  bit 1 still reads 1.
* Core reset. During ``rst_n`` the reset holds ``core_error_clear`` at 0, so a capture during the reset gives no pulse.
  The reset clears the flag, the count and ERR_INFO itself, and ``error_fire_last`` with them, so a pulse captured just
  before the assertion is dropped together with the errors that it would have cleared. A clear carried by a round whose
  capture falls in the reset is dropped, because the next load takes the cleared ``clear_pending``. A clear still
  pending is taken at the first capture after the release, which also delivers ENABLE. The distributor registers ENABLE
  again before it raises ``s_axis_tready``, so no word is accepted and no error recorded before the clear acts, and the
  clear changes nothing. A capture at the edge that ends the reset still finds the reset acting at that edge and counts
  as one during the reset.
* ``clk`` stopped. The register side accepts the clear and keeps it pending, or holds it in the launch register of a
  round that waits for its capture. The pulse comes from ``capture``, which needs ``clk`` edges, so the clear is taken
  once, at the capture of the round that carries it, after the restart. A stop in the clearing cycle leaves
  ``core_error_clear`` at 1 and ``error_fire_last`` with the error of the capture cycle, and the clear acts at the first
  edge after the restart. Both flip-flops and the error registers lie on the ungated ``clk``, so no clock gate can hide
  the pulse.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Hazard
     - Cover
   * - A core copy loaded outside the capture cycle, which would take an unsynchronized mix of old and new bits
     - Five concurrent assertions in the crossing check that each field of the core configuration and the
       snapshot change only in a capture cycle. A copy of the RTL with TRUNC loaded in other cycles must fail
       them (``make assertions-fails``).
   * - The core capturing while the register side takes the status copy
     - The copy is taken at R4, two edges after the acknowledge is seen and two before the next round starts. An
       assertion on ``reg_clk`` checks that the snapshot is unchanged at every edge that follows one at which the
       register side saw the acknowledge. Two more check that the copy equals the core's snapshot after each copy
       edge and changes at no other edge.
   * - CFG_CURRENT set by a round whose launch register missed a write
     - A write marks the open round stale, also when its flag arrives with the round end. The crossing testbench
       writes TRUNC at every phase of a round, the edges R3 and R4 included, and checks that the core holds the value
       once CFG_CURRENT reads 1 and that CFG_CURRENT is 0 after every round end that sees a write flag.
   * - A status read while ``clk`` is stopped
     - Answered from the status copy at the next edge. The crossing testbench stops ``clk`` at twelve phases of a
       round with blocks in flight. It checks that every read is answered in two cycles with the last whole
       snapshot, that STALE reads 0 at a copy age of 14 and 1 at 15, and that a new copy clears it once ``clk`` runs
       again.
   * - A register reset while the core samples the configuration or the register side takes the copy
     - The launch register has no reset except on ENABLE, the rounds run on, and the copy is cleared asynchronously.
       The crossing testbench asserts ``reg_rst_n`` at the same edges as ``rst_n`` below and checks the first
       accesses after it and the return of the copy.
   * - A reset of one side while the other is in the middle of a round, which could put the two sides one phase
       apart
     - Neither reset alone touches the handshake (see `Handshake reset`_). The crossing testbench applies resets of
       either side, one to five ``clk`` cycles long, 1 to 40 ns after a round end (R4), with ``clk`` at 140, 160, 50
       and 10 MHz, and core resets of one to five 140 MHz cycles while ``clk`` stops for three register cycles. After
       each it checks that the next six rounds take as many cycles as the four before the reset (six at 140 and
       160 MHz), that the first copy after a core reset reads STATUS bit 2 as 0 with BLOCKS_IN cleared and the next
       as 1, that the first copy after a register reset holds the core's BLOCKS_IN, and, throughout, the crossing's
       assertions. Copies of the RTL whose core reset presets the core's half of the handshake, or whose register
       reset presets the register side's half, fail it (``make crossing-bench-fails``).
   * - A register reset while ``clk`` is stopped with a capture owed
     - The round stays open through the reset, so the owed capture answers it after the restart and takes a launch
       register that only a later round start changes. The crossing testbench stops ``clk`` with one or both
       synchronizer stages holding the request, pulses ``reg_rst_n`` and restarts ``clk`` at 140 MHz, 50 MHz and
       10 MHz so that the capture falls 0.2 ns before, at and 0.2 ns after each of the first five ``reg_clk`` edges
       after the reset, and 20 ns after each, or at once where a 10 MHz ``clk`` cannot restart that early.
       Throughout, it checks that no capture comes within 1 ns of a change of the launch register's TRUNC, width and
       height bits, and that CFG_CURRENT never reads 1 while the core's configuration differs from the register
       file. The copy of the RTL whose register reset presets its half of the handshake fails it at 10 MHz.
   * - A core reset while a round is open
     - The core side answers the round as usual, and the ready flag resets to 0, so the round ends without a copy.
   * - A core reset asserted within the capture cycle, which can leave a mix of old values and cleared counters in
       the core's snapshot
     - The ready flag is clear when it is sampled at R2, so the register side does not copy that snapshot, and the
       first capture after the reset overwrites it. The crossing testbench asserts ``rst_n`` 0.1 ns before, at and
       0.1 ns after every rising and falling edge of both clocks within a round, and writes such a mix into the
       core's snapshot whenever the reset meets a capture cycle. It checks the outcome at R4 against the table
       above, that the copy only ever holds a snapshot that the core took whole, and that no read returns a word
       from before the reset once one has returned a word from after it. A copy of the RTL whose register side
       ignores the flag must fail it (``make crossing-bench-fails``).
   * - The snapshot before its first capture
     - The snapshot is unknown after power-up. The ready flag is 0 until the first capture, so the copy never takes
       it, and an assertion checks that the copy holds no unknown bit outside the register reset.
   * - A clear pulse in any cycle but the one after a capture, or a clear bit that changes while the core may sample
       it (version 2)
     - ``core_error_clear`` takes ``capture & config_held_clear``. One assertion checks that it is 1 only in the cycle
       after a capture cycle, and another that ``config_held_clear`` changes only at a load of the launch register.
   * - A register reset meeting the capture of a clear (version 2)
     - Only ``core_error_clear`` samples the falling bit, so the flag and the count are either both cleared or both
       kept (see `Error clear`_). A bench that makes the reset meet such a capture must accept either outcome and
       fail on a mix.
   * - A stream error in the capture cycle of a clear, which the round's snapshot misses and a clear to 0 would
       remove, or errors in both the capture and the clearing cycle (version 2)
     - ``error_fire_last`` carries the error of the capture cycle into the clearing cycle, where the count takes
       ``error_record + error_fire_last``. A bench that records errors in the capture cycle, the clearing cycle and both
       must find the snapshot's count and the count after the clear adding up to the errors sent, with a count of 2
       after the clear in the last case.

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
     - 7.14 ns (140 MHz), 6.25 ns (160 MHz) at the speed grade
     - 40 ns
     - Distributor, engines, merger, core side of the crossing
   * - ``reg_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - Register port and register file, register side of the crossing

The two clocks are asynchronous. The only paths between them are the crossing's request, acknowledge and ready
flag, each through a two-stage synchronizer, the configuration and snapshot buses, which are held stable while
they are sampled, and the release of the handshake reset, which finds the other clock's handshake registers with
their inputs at their reset values (see `Handshake reset`_). In version 2 the clear bit of the launch register is part of the configuration bus. The constraints
bound every path between the clocks, and the paths from the two reset pins, by a round figure below one core period:
7.0 ns for the 140 MHz product and 6.0 ns for the speed grade. The grade's bound also lies below its period less the
setup uncertainty (6.05 ns). The 140 MHz bound lies 0.14 ns below its period, inside the uncertainty of 0.2 ns, and
stays as the limits of the 140 MHz levels fix it. The shift mode bounds the same paths at 6.0 ns for both products
(see `Modes`_).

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
``0x3F3F``), keeps ``reg_ack`` low and leaves the crossing's rounds running. The core takes ENABLE 0 with its first
capture after the assertion and refuses new blocks from then on, and it takes the reset TRUNC and GEOM with the first
capture of a round that started after the assertion. In
version 2 the register reset also drops a clear of the stream errors that the core has not yet captured. Blocks already
accepted finish and their words are sent. The register port answers again from the first cycle after the synchronized
reset ends.

Modes
-----

The functional mode (``func``) has ``scan_en`` and ``test_mode`` at 0 and the clock periods above. In the scan shift
mode (``shift``) both are 1 and both clocks run at 40 ns. ``scan_en`` opens all clock gates through their test
enable, and ``test_mode`` bypasses both reset synchronizers, so the asynchronous reset pins are driven from
``rst_n`` and ``reg_rst_n`` directly.

Both products take the same shift constraints. They bound the crossings and the paths from the reset pins at the
speed grade's 6.0 ns, the tighter of the two products' bounds, which the grade's limits require of every mode. The
shift setup slack of the 140 MHz levels thus falls by 1 ns and stays at about +3.4 ns (+3.381 ns for the whole block
in the metal-only ECO's report on the integrated database of commit 61edbad).

A further set of constraints times the change of ``scan_en`` between shift and capture. It takes the shift constraints
with ``scan_en`` left free, gives ``scan_en`` an input delay of 45% of the shift period (18 ns) on each clock, and
times its paths to the scan enable of every scan flip-flop and the test enable of every clock gate against the shift
clock of the register behind them. Spare flip-flops, whose scan enables sit on tie cells, count only once a metal-only
ECO joins them to the ``scan_en`` tree. In release 3.1 (``make scan-enable-timing`` on the recorded database of
``edec``, commit 25aba8e) the view reaches 10,029 pins (9,865 scan enables and 164 test enables of clock gates, with 62
spare flip-flops left out). Setup slack at slow is +14.847 ns, at a context-table register of engine 1, and hold
slack at fast +0.055 ns, at a register of the crossing's snapshot. The views of ``edec_eco`` and ``edec_meco`` were
not timed for release 3.1; in release 3.0 they gave +0.002 ns of hold at fast.

Clock gating
------------

Each engine tile has a gated and an ungated clock branch, and each engine has 36 clock gates, one engine gate and
the unit gates behind it. The engine gate
closes when the engine holds no block and has no word to send, or when its output is stalled (the packer's FIFO is
full and no output credit is left). It covers only the decode units: unstuffer, context selector, context table,
arithmetic decoder, bitmap cache with its SRAM, sequencer and packer. The ring port with its SRAM clock, the write-bus
landing and pass-through registers, the credit counters (the packer's output credits and valid flag included) and the
gate's enable logic stay on the ungated branch, because they receive the events that reopen the gate. With the ring
port behind the gate, an idle engine after reset could not receive its first block, and a credit returned during an
output stall would be lost.

Behind the engine gate, each unit's storage loads through gates of its own in place of load multiplexers, and each
gate opens only for the events that change its flip-flops. Flip-flops behind such a gate have no reset where a count
or a valid flag guards them.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Unit
     - Gates
     - Opened for
   * - Engine (each)
     - 1
     - A held block the output can take, or a word to send
   * - ``edec_packer`` (each)
     - 4
     - A decision or an empty-block word (unit gate), the write of each of the two FIFO entries, a send
   * - ``edec_bitmap`` (each)
     - 7
     - The above and below words, the current word, the lookahead, and each of the four queue words
   * - ``edec_ctx_table`` (each)
     - 24
     - The write-back of one context's row, and the start of a block
   * - ``edec_merger``
     - 17
     - The landing of a word in each of the four entries of each engine, and a grant that meets a stalled output
       for the skid register's word
   * - ``edec_cfg_sync``
     - 3
     - The launch register at a round start (not the first after a register reset), the core configuration with the
       snapshot in the capture cycle, and the register side's status copy at a round end

With four engines the block has 164 clock gates, 36 in each engine.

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

The spare flip-flops of the pool are on no chain until a change uses them (see `Spare cells`_). The metal-only ECO of
version 2 stitches each of its four new flip-flops into a chain of its own clock in metal alone, after the nearest
chain flip-flop of the same clock domain (see `Metal-only ECO`_). At ``edec_meco`` chain 7 is therefore two flip-flops
longer, the ``clk`` chains are two longer in all, and the chain listing and the scan flush of that level include the
four.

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

The distributor checks each word in the cycle in which it leaves the input buffer, and its error record registers
the outcome at every edge: ``error_record``, the code in ``error_record_code`` and the tag in ``error_record_tag``. We
say that an error is recorded in a cycle when ``error_record`` is high in it. The flag, ERR_COUNT and ERR_INFO take
the error at the end of that cycle, one core cycle after the check of its word, and ERR_INFO loads from the registered
code and tag. The error registers reach the register port only through the status snapshot, so the port sees nothing
of that cycle. The record stage keeps the check of the head word off the paths into the error registers, which the
metal-only ECO lengthens (see `Budget of the change`_).

In version 1 only a core reset clears the flag and ERR_COUNT. In version 2 a register write also clears them. The
distributor sees that clear as a one-cycle pulse on ``error_clear`` in the cycle after the capture cycle of the round
that carries it, the clearing cycle (see `Error clear`_). A register ``error_fire_last`` holds ``error_record`` of the
cycle before, which in the clearing cycle is the capture cycle. On the pulse the flag takes ``error_record |
error_fire_last`` and the count ``error_record + error_fire_last``, while ERR_INFO loads whenever an error is recorded,
as at any other edge. An error recorded in the capture cycle or in the clearing cycle is therefore counted after the
clear, with the flag at 1, ERR_COUNT 1 and that error in ERR_INFO. An error in each gives ERR_COUNT 2, and ERR_INFO
holds the second. The round's snapshot, taken at the capture edge, holds the count of every earlier error, and the next
snapshot holds the errors from the capture cycle on, so each error is counted once. A clear that won over an error would
lose it from the count while ERR_INFO shows it, and an error that won over the clear would keep the old count. ERR_INFO
is not cleared, so after a clear it still names the last error before it until a new one arrives.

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

In blocks of at most 16 columns each row needs one write-back and one read, two port cycles, while a row takes
at least one cycle per coefficient. The write-back takes the port in the cycle after the row's end, so a row of width
1 that ends in every cycle leaves the port no cycle for reads. In blocks of seven rows or more the loop then waits at
a row end until the next row has been read, in the bitplanes that read rows, and a tall block of width 1 decodes at
about half the rate. Blocks of five or six rows copy their rows instead of reading them and do not wait. Rows of
width 2 or more, and blocks of four rows or fewer, do not wait for the port at any width.

A row of width 1 also gives an output word at every coefficient. The four output credits of an engine cover one word
per cycle for the engines next to the centre column, but only about two words in three cycles for an engine one tile
further away (engines 0 and 3 with four engines), so there such rows can also wait for the output. The output is correct in
all cases, and only the rate is lower.

Decision window
---------------

PERF_CYCLES counts the cycles of each block's decision window, from its first decision to its last. Inside the
window the loop makes one decision in every cycle unless one of three units holds it:

* the bitmap port, in rows of width 1 of a block of more than six rows (see `Narrow rows`_),
* the bit buffer, while it holds fewer than the 15 bits that a decision needs,
* the output, while the packer's FIFO is full and no output credit is left.

The bit buffer never holds a block whose payload has at most 3 bytes and no ``0xFF`` and whose decisions take at most
8 bits each. Its first decision waits for the 15 bits of the code register and 15 more, which reach past the end of
such a payload, so the unstuffer has then passed the end and reached the ones that follow. From there on it adds 8
bits in every cycle in which the buffer holds at most 24 bits, as many as a decision of such a block takes at most.
A block of width 2 or more that meets these conditions therefore adds exactly its number of decisions to PERF_CYCLES,
as long as the output does not hold it (see `Throughput`_). An empty block has no decision window and adds nothing.

Physical plan
=============

Sizes and margins in this section are planned estimates unless a run is named with them. Measured figures are
recorded under ``runs/`` with the runs that produce them, the cell counts of synthesis in ``runs/sizing.rst`` and the
figures of the layout after layout.

Floorplan
---------

The block is a 4:1 strip with its long edges facing its neighbours, the stream front end to the north and the inverse
transform to the south. From west to east it holds a west column (register port, crossing, reset synchronizers and
clock entry), engines 0 and 1, a centre column (distributor to the north, merger to the south), and engines 2 and 3.
The centre column thus lies at the middle of the strip, and engines 0 and 3, the farthest, are one tile from it (h = 1
under `Credit round trip`_), with the tile of engine 1 or 2 between. In general the centre column follows engine
ceil(NUM_ENGINES/2) - 1, so with three engines it also follows engine 1 and with five it follows engine 2. The west
column takes about 4.5% and the centre column about 8% of the core width, and the engine tiles share the rest equally.

Each engine tile is about 651 um wide (see `Core area and outline`_). Its input ring SRAM sits against the north edge
in orientation R0, so that its pins, which lie along the macro's lower edge, face south into the tile. Its bitmap
SRAM sits against the south edge mirrored (MX), so that its pins face north into the tile. The logic band between
them holds the ring port and the unstuffer under the north SRAM's pins, the bitmap cache above the south SRAM's pins,
and the decision loop (context selector, context table and arithmetic decoder) in the middle of the band inside a
separate placement region. Each SRAM has a 30 um halo, and cells may use the channels beside the SRAMs. Signals use
Metal1 to Metal5, and the SRAMs block Metal1 to Metal4 over their area.

Up to release 1.0 soft blockages kept cells out of these channels, about a sixth of the core. Placement and global
route of the release 1.0 netlist with and without them showed no purpose for them: no overflow either way, the same
routing use (20.8%, 81% at the fullest spot), decision loop slack at placement of +1.241 ns with them and +1.280 ns
without, and the loop nets' wire length within 0.2% (``runs/channel_blockages.rst``). The floorplan therefore leaves
the channels open.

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
each end. This holds for any NUM_ENGINES. With four engines the middle of the edge lies in the centre column. With
three or five engines it lies over an SRAM, where Metal1 to Metal4 are blocked and a pin could not be reached.

Spare cells
~~~~~~~~~~~

From release 2.1 the frozen layout holds a pool of spare cells, so that a later logic change can be made in metal and
vias alone (see `Metal-only ECO`_). The pool is sized for a small change, such as a new register bit with its
crossing, a small state machine with its decode, or the gating of an existing count. It is placed in clusters, each
of which holds what such a change needs at one spot: a few flip-flops, gates for the next state and the decode,
buffers to repair the timing of the new wires, and a diode for the antenna rule. The common clusters are spread over
the columns and tiles. Release 3.0 adds smaller status clusters among the registers that a fix of the status, the
stream errors or the register map feeds, so that such a fix finds its gates close by at 6.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Cell
     - Per common cluster
     - Per status cluster
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 1
     - New register bits. It is the design's own scan flip-flop with reset, so a new bit gets a reset and the same
       timing as its neighbours. It has no enable, so a load enable takes a ``mux2`` or a leaf of a gated clock.
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 1 each
     - Decode of a few bits in either polarity, without inverters
   * - ``sg13g2_and2_1``
     - 3
     - 3
     - Decode, and the gating of existing data by a new condition, one gate per bit
   * - ``sg13g2_nor2b_1``
     - 1
     - 2
     - An AND with one inverted input (``B_N & !A``) in one cell, such as a next state gated by a clear (next state
       AND NOT clear) without an inverter on the clear
   * - ``sg13g2_or2_1``
     - 2
     - 1
     - Decode, and a new term on an existing bit
   * - ``sg13g2_xor2_1``
     - 1
     - 1
     - A compare or a counter bit
   * - ``sg13g2_xnor2_1``
     - 1
     -
     - A compare or a counter bit
   * - ``sg13g2_inv_1``
     - 2
     - 1
     - Polarity
   * - ``sg13g2_mux2_1``
     - 2
     - 2
     - A load enable or a select, or an AND with an inverted input when one data input is tied low
   * - ``sg13g2_a21o_1``
     - 1
     - 1
     - The next state of a set-and-hold flag in one cell
   * - ``sg13g2_o21ai_1``
     - 1
     -
     - The kit's only OR-AND cell
   * - ``sg13g2_buf_2``
     - 1
     - 1
     - A long new wire, a fan-out above the limit of 8, or a hold repair
   * - ``sg13g2_buf_4``
     - 1
     -
     - As ``buf_2``, for a longer wire or more loads
   * - ``sg13g2_antennanp``
     - 1
     - 1
     - An antenna diode for a new net that a metal bridge cannot cure (see `Metal-only ECO`_). Its pin is left open,
       because a diode has no gate that could float.

A common cluster thus holds 22 logic spares with 50 input pins, which take 7 tie cells of at most 8 pins each, and
the diode. A status cluster holds 15 logic spares with 34 input pins on 5 tie cells, and the diode. Seven of these 15
are of the AND type (``and2``, ``nor2b`` and ``mux2``), the kinds that gate an existing bit by a new condition, which
the count bits of the status clear take one per bit. The status cluster keeps an ``a21o`` because it can stand in
for a common cluster of the west column (see below). No cell of either mix is on the kit update's banned list (see
`Kit-update ECO`_), so the pool passes that ECO unchanged.

A reserve of 1 to 2% of the block's cells is usual for such a pool. Release 2.1 counted from the 34,942 cells of
release 2.0, the cell count of its recorded sign-off run (commit 30ac396), of which 1.5% is 524 cells, and rounded this
up to 25 common clusters, so that every engine tile gets the same five, the centre column 3 and the west column 2.
With release 3.0's context rows a register in an engine's channel between its two SRAMs lay 334 um from the nearest of
five clusters, so each tile now gets six, 29 common clusters in all. A fix
is most likely to touch the register file, the crossing, the distributor or the status logic, which the two columns
hold, so each column gets at least two clusters. The floorplan check bounds the logic spares of release 3.0 by 2% of
the block's other cells.

The common clusters of a region stand among its registers, so the distance from a register to its nearest cluster
follows from each cluster's share of the region. A tile has about 0.343 mm2 outside its SRAMs and their halos, so each
of five clusters serves a square of about 262 um, whose corners lie 262 um from its centre along the routing
directions. The columns give less, 67 + 186 = 253 um in the west column (134 um wide, two clusters) and 119 + 124 =
243 um in the centre column (238 um wide, three clusters). A cluster keeps its radius of 40 um clear of the keep-outs
in the table below, and since registers may sit in the 30 um clearance beside a keep-out, this can hold a cluster's
centre up to 70 um off the middle of its share. Together that gives at most 332 um in the worst corner of a tile. The
floorplan check bounds the distance from every register to the centre of its nearest cluster by 330 um along the
routing directions.

A rewired path at 6.25 ns cannot take a spare that far away, since each 100 um between a gate's pins and its spare
cost the count bits of release 2.1 about 0.28 ns at slow (see `Budget of the change`_). The status registers therefore
get every kind that a likely fix takes (``and2``, ``nor2b``, ``mux2``, ``nand2``, ``nor2``, ``or2``, ``xor2``,
``a21o`` and the flip-flop) within 150 um along the routing directions, measured from the register to the spare cell
itself. The status registers are the distributor's error registers with the error record (``error_*``), the
crossing's snapshot, status copy and launch registers (``status_*``, ``config_held_*``) and the whole register file,
852 registers in all.

The layout places the status clusters first, after global placement, by a search over candidate spots among the
status registers. Each step takes the register that is still short of some kind and has the fewest free spots that
would serve it, and tries its spots in order, the one that serves the most short registers first. A spot that would
leave another short register without any free spot is passed over, and where a register is left without a spot, or
the 16 status clusters allowed are used up, the search goes back and takes a later spot at an earlier step. The
distances are counted to the planned cells with a margin of 15 um for legalization. The common clusters then settle
among the registers by k-means, as in release 2.1, and a status cluster stands in for one of the common clusters
planned for its tile as long as every register of the tile stays within 260 um of a cluster, the 330 um bound less the
clearance and the radius.

The error registers lie where placement puts them, since the distributor has no placement region. In the integrated
layout of commit 61edbad the error flag, ERR_COUNT and ERR_INFO lie at the west end of engine 0's tile (x 250 to 435 um)
beside the status snapshot (x 20 to 365 um), which reads them, and the error record lies between them and the parser (x
530 to 720 um). Placement drew the distributor's input buffer and parser westward too, into the logic bands of engines 0
and 1 (x 690 to 1,030 um), while the stream pins stay in the centre column (from x 1,477 um) and most of the port
register near them (x 840 to 1,500 um). The long wires of the error path therefore lie ahead of the parser, on the
stream input, and after the error record, where a path starts at a flip-flop. The path from the input buffer's read
pointer into the error record runs about 200 um, and the error record lies 270 to 530 um from the error registers. The
status clusters stand among the error registers, so the gates that the status clear adds sit near the registers that
they feed.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Rule
     - Recorded layout of release 3.1 (commit 25aba8e)
   * - Status clusters, west column, engine 0's and engine 1's tiles
     - at most 16
     - 14 (6, 8 and 0)
   * - Clusters in all
     - at least the 29 planned, a status cluster counting for its region
     - 38
   * - Logic spares, against the block's other cells
     - at most 2%
     - 738, 1.64% of 45,016
   * - Spare cells with diodes and tie cells
     -
     - 1,014
   * - Largest distance from a status register to the nearest spare of each kind
     - 150 um
     - 132 um
   * - Largest distance from a register to the centre of its nearest cluster
     - 330 um
     - 320 um
   * - Least distance between two cluster centres
     - twice the radius, 80 um
     - 85 um
   * - Cluster radius, from the centre to every cell of the cluster
     - 40 um
     -
   * - Keep-outs, which no cluster may reach into
     - Each SRAM with its halo and a further 30 um, a strip 30 um deep along each edge that holds pins over the
       pins' span, and the decision-loop regions
     -

The floorplan check holds these rules on the placed layout: the mix of every cluster, its tie cells and open outputs
and diode pins, its radius, the keep-outs, the count of clusters by region with the status clusters that stand in,
the 2% bound, the 330 um bound for every register and the 150 um bound for every status register and kind. It fails on
a copy of the placed layout in which one status register, ``error_count[14]``, is moved away, with the message that
the register lies 398 um from the nearest ``sg13g2_and2_1``, over 150 um.

The layout places the pool by query after global placement and scan stitching, so that no spare joins a scan chain and
the stitching's order stays as it was, and before detailed placement, which legalizes the spares with the other cells.
Each centre is moved out of the keep-outs grown by the radius and clear of the other clusters. The clearance beyond
the SRAM halos covers the rows of the SRAMs' pin registers, the strips keep the approaches to the pins free, and a
decision-loop region keeps out spares because its density is set for the loop's own cells. Every input of every logic
spare is tied low through tie cells of its own cluster, each driving at most 8 pins, and every output is left open. A
spare flip-flop thus has D, SCD, SCE, CLK and RESET_B low, sits in reset with Q at 0, and is neither a clock sink nor
part of a scan chain. Tied inputs keep every spare at a known state, and no spare switches. After legalization the
spares, the diodes and the tie cells are fixed in place. Until a metal-only ECO uses them, no step removes, resizes,
moves or rewires them: the clock tree, the repairs before and after routing, the shift-mode repair, the finish and the
kit-update ECO all leave them alone, and the final and the ECO databases must hold every spare with the master and
location at which it was placed.

The pool changes the frozen layout, so the ``edec`` and ``edec_eco`` levels are signed off with it in place, and the
metal-only ECO starts from that ``edec_eco`` database.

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

``clk`` enters on the west edge at mid-height. A trunk of placed buffers runs along the strip's axis with one tap per
column, for the west column, each engine tile and the centre column, and every tap sits behind the same number of trunk
buffers. The tree builder grows the leaf trees from the taps. Each tile tap feeds an ungated branch and the engine's
gated branch (see `Clock gating`_). The cells of an engine hang on their tile's tap, and every other ``clk`` register,
the register stages of the links between the tiles included, on the tap nearest to it. The SRAM clock pins hang on the
branch of their capture flip-flops rather than on a separate macro tree: the ring SRAM on the ungated branch and the
bitmap SRAM on the gated one. Each SRAM clock pin joins that branch one buffer above the leaves of its capture
flip-flops, so that the macro's clock arrives a buffer delay before theirs (see `SRAM read path`_). ``reg_clk`` has a
small separate tree in the west column.

Most paths between units in different tiles start and end at flip-flops in neighbouring columns, through the register
stages of the write bus, the credits, the output words and the output credits. Each engine's status (its busy flag
and the decision and window events that its performance counters count) runs to the west column in the same way, with
one register stage in each tile that it crosses and one in the centre column, so engine e's status arrives e cycles
late for the western engines and e + 1 cycles late for the eastern ones (0, 1, 3 and 4 cycles with four engines). A
snapshot therefore shows each engine's busy flag and counters a few cycles older than BLOCKS_IN and BLOCKS_OUT. A few
buses are not staged: the core configuration and the core's ready flag from the west column to the distributor, the
block counts and the error registers into the snapshot, the clear pulse of version 2 into the error registers, and the
resets. They change only at a capture, a stream event or a reset, and they are timed as single-cycle paths with the
skew between the taps that they join, which sign-off includes. Placement keeps the error registers and the block
counts beside the snapshot (see `Spare cells`_), so the events that they count cross the strip instead, and
``m_axis_tready`` runs along the strip to the transfer flag beside BLOCKS_OUT (see `Budgets at 6.25 ns`_).

Reset distribution
------------------

Both reset synchronizers, with their test bypass, sit in the west column beside their reset pins. The clears of
each run east over a trunk of placed buffers along the strip's axis, with a tap for every column that holds clears,
and below each tap over leaf buffers clustered by location, at most eight loads to a buffer. In shift mode the
bypass takes ``rst_n`` straight into this trunk, so its depth, and not the repairs, decides whether the clears of the
far engine meet the bound on asynchronous inputs (see `Clocks`_). The layout builds the trunk before the electrical
repair and keeps the repairs off it. The crossing's handshake reset is an OR cell of the two synchronized resets
beside the crossing, whose inputs hang on the two trees like clears.

Core area and outline
---------------------

The outline is sized from the area of the scan netlist at the starting utilization of 52%, counted as cell and macro
area over core area as OpenROAD's report_design_area gives it, and at an aspect ratio of 4:1. Synthesis of the RTL
with four engines gives 1,036,136 um2 including the eight SRAMs (``runs/sizing.rst``). The SRAMs take
8 x 416.64 x 118.78 um = 0.396 mm2, which leaves 0.640 mm2 of cells. Scan replaces each of the 7,986 flip-flops by a
scan flip-flop about 14.5 um2 larger (``sg13g2_sdfrbpq_1`` is 63.5 um2, ``sg13g2_dfrbpq_1`` 49.0 um2), so the cells
need about 0.756 mm2. The core is then (0.756 + 0.396) / 0.52 = 2.22 mm2. At 4:1 its height is sqrt(2.22 / 4) = 0.744
mm, which gives a core of about 2,980 x 744 um. The outline adds a margin of about 10 um around the core, so the die
is about 2.30 mm2, within the limit of 2.44 mm2.

The two SRAMs of a tile take 2 x 118.78 = 237.6 um of the 745 um height, which leaves 507 um between them. Less the
two 30 um halos, the logic band is about 447 um. Of the 2,976 um width the west column takes about 134 um and the
centre column about 238 um, which leaves about 651 um for each of the four tiles. A tile is an SRAM of 416.64 um
plus its halos (477 um) and about 174 um of channels. The floorplan derived a core of 2,975.52 x 744.66 um (die
2,995.68 x 767.34 um, 2.30 mm2, aspect 4.00) from the scan netlist of commit 58f6e0f, and that outline is now fixed.
Release 1.1 had a core of 2,566.56 x 638.82 um with three engines, and release 1.0 one of 3,061.44 x 767.34 um from
the netlist before the area recovery.

Release 3.0 keeps this outline, its pins and the places of the SRAMs, because the chip's floorplan does not change
with the speed grade. The stored rows of the context table add 1,800 flip-flops, and the skid register, the waiting
flags, the transfer flag and the error record 80 more. As scan flip-flops these take about 0.119 mm2, 5.4% of the core
before the logic that they bring. Placement at 6.25 ns with the context rows (commit 315c806) reached 60.3%
utilization, against the 52% from which the outline was sized, so the floorplan check lets placement reach ten points
above that start (commit db8652e). The routed utilization comes from the recorded run of release 3.0, against the
56.0% of release 2.1 (the recorded run of 99df7d5). Each decision-loop region is sized from the area of its cells and
grows with its table's 450 flip-flops.

Cycle budget
------------

At the slow corner (1.08 V, 125 C) a cycle loses 0.2 ns to clock uncertainty, about 0.5 ns to the clock-to-output delay
and about 0.3 ns to the setup time of a scan flip-flop, and the 5% derate of the on-chip variation applies to the rest.
A cycle of 7.14 ns thus leaves 7.14 - 0.2 - 0.5 - 0.3 = 6.14 ns, and 6.14 / 1.05 = 5.85 ns, about 5.8 ns of logic. The
speed grade's cycle of 6.25 ns leaves 6.25 - 0.2 - 0.5 - 0.3 = 5.25 ns, and 5.25 / 1.05 = 5.0 ns of logic. At about 0.23
ns for a loaded two-input gate at this corner that is roughly 25 gate levels at 140 MHz and 22 at 160 MHz. The layout
closes at 6.25 ns, so the decision loop must fit into 22 levels.

The comparisons of A and Chigh with Qe take most of these levels, so after them the loop has room only for the
selections that the decision drives and the buffering of its fan-out, a few levels. No arithmetic may follow the
decision. When the decoder passed its shift to the unstuffer as a number, the subtraction of that number from the fill
after the comparisons missed the clock with four engines in the synthesis estimate. The sizing record (Sizing: the first
full-size synthesis, section Four engines in the block) gives that path before and after the shift became a selection.

Loop margin
-----------

The kit update raises the wire capacitance on Metal1 to Metal5 by 12% after freeze and replaces every four-input
NAND, NOR and multiplexer, and both land on the decision loop. Release 2.1 measured the cost on its worst loop path,
the candidate path, in the recorded run of 99df7d5: +0.953 ns at ``edec`` and +0.672 ns at ``edec_eco``, 0.28 ns on a
path through four four-input NANDs that the update replaced. An estimate from the wire share gives about the same.
Taking a quarter of the 5.0 ns of logic as wire, 12% of it is 0.15 ns, and each replaced four-input NAND or NOR adds
about 0.04 ns. Neither figure covers the loop of release 3.0, whose reads are wider and whose loop regions hold 450
more flip-flops each, so release 3.0 measures the cost instead of reserving a margin for it. One criterion decides:

* Before any routing, on the placed design at slow at 6.25 ns with scan, clock gates, the derates and the uncertainty
  in, the worst setup slack, the decision loop's included, and the loop slack of the kit-update trial on the placed
  database (banned cells replaced, derived RC) must each come within about 5% of the period, -0.31 ns or better. RTL
  changes are judged there, while they are cheap.
* At sign-off no setup slack at slow may be negative, the loop's included: at ``edec`` with the installed kit, and at
  ``edec_eco``, ``edec_meco`` and ``edec_g160`` with the updated kit.

With the context rows (commit 315c806) placement gave the decision loop +0.864 ns, on its path from the current row
into the context selector's window count, and the kit-update trial +0.714 ns, so the update cost the placed loop 0.150
ns. The means over four synthesis seeds were +0.743 and +0.624 ns. The loop's slack at each level at its clock comes
from the recorded run of release 3.0.

The candidate path passes no table lookup any more. A candidate row starts from registers of
the context selector, the sequencer and the bitmap cache, passes the candidate context, the decode of its number and
the read of the stored rows with the bypasses, and ends at the current row, where the decision selects it. The
candidate context is ready after about half of the cycle, so the candidate path is about as long as the loop and is
held to the same criterion. In the recorded run of 99df7d5, whose contexts held only their state, the worst candidate
path at ``edec_eco`` spent 1.71 ns of its 5.81 ns between the read and the selection, in the table lookup and the buffer
of its fan-out, and it would miss 6.25 ns by 0.22 ns. The stored rows take that lookup off the path. The read of 25
bits instead of 7 gives each decoded context number more loads, which costs a buffer level of it back. The candidate
paths from the context selector belong to the placed loop's figure above. Those from the sequencer and the bitmap
cache come from the recorded run.

The lookups still lie on the same-context path, but ahead of the decision: they start from the current row's state
index at the start of the cycle, and only the update kind's select of their results follows the comparisons (see
`Decision loop`_).

SRAM read path
--------------

The macro's clock to ``A_DOUT`` delay at the slow corner is 5.13 to 5.44 ns over the Liberty table's range of clock
slew and load. Read data is captured in flip-flops at the macro's pins with no logic in between, so the load is a
few femtofarads. With a clock slew of up to 0.35 ns at the macro the delay is about 5.25 ns, or 5.51 ns with the 5%
derate. The cycle then leaves 7.14 - 0.2 - 5.51 - 0.3 = 1.13 ns, about 1.1 ns for the ``A_DOUT`` wires and the clock
skew between the macro and its capture flip-flops, and the speed grade's cycle leaves 6.25 - 0.2 - 5.51 - 0.3 =
0.24 ns.

Both must therefore stay small. The capture flip-flops sit at the macro's pins with no logic between, and the macro's
clock pin hangs on the branch of its capture flip-flops (see `Clock distribution`_) with an arrival no later than
theirs, so that the skew between them adds to the cycle rather than taking from it. An earlier macro clock also eases
the hold of the macro's inputs. In the recorded run of 99df7d5 the read paths had +1.02 ns at ``edec`` and +1.01 ns at
``edec_eco``, so the wires and the skew took about 0.11 ns of the 1.13 ns, which would leave about +0.13 ns at
6.25 ns, and the SRAM clock pins arrived at slow at a mean of 2.414 ns against 2.496 ns for the flip-flops (the
integration figures of that run). The SRAM inputs need 0.85 ns of hold at the slow corner and 0.34 ns at the fast one,
so their request flip-flops get hold buffering at both corners.

At 6.25 ns that margin is too thin, so each SRAM clock pin joins the tree one buffer above the leaves of its capture
flip-flops, which brings the macro's clock a buffer delay earlier than theirs. On release 2.1's RTL laid out at 6.25 ns
this took the read paths at the frozen level from +0.075 to +0.259 ns at slow (commit 9770315). In the integrated
sign-off of commit 61edbad (slack only) a read of the bitmap SRAM was the worst path of ``edec_g160``, at +0.092 ns
with the updated kit.

Throughput
----------

Each engine completes one decision per cycle inside a block, so four engines at 140 MHz make 4 x 140 M =
560 M decisions per second, and 640 M at the speed grade's 160 MHz. A coefficient takes one decision in each decoded
bitplane (significance or refinement) and one more sign decision in the bitplane where it becomes significant. Over b
decoded bitplanes a coefficient therefore takes b or b + 1 decisions. For 1080p30 video in 4:2:0 there are
1,920 x 1,080 x 1.5 x 30 = 93.3 M coefficients per second. 560 M decisions per second are 6.0 decisions per
coefficient, enough for five bitplanes and the sign decisions of all coefficients, or six bitplanes where few
coefficients become significant. The speed grade's 640 M are 6.9 decisions per coefficient, enough for six bitplanes
and the sign decisions of nearly all coefficients. The truncation bitplane sets how many bitplanes are decoded.

A 64 x 64 block at six bitplanes takes between 4,096 x 6 = 24,576 and 4,096 x 7 = 28,672 decisions, at least
24,576 cycles or 176 us. The input ring holds 1 KB, and the write bus fills one engine at one word every two cycles,
4 bytes per 14.28 ns or 280 MB/s (320 MB/s at 160 MHz), so a full ring is written in 512 cycles (3.7 us, 3.2 us at
160 MHz). A payload of at most 1 KB is therefore written long before its engine needs it, and the next block waits in
the ring.

A payload P larger than 1 KB cannot wait in the ring. It streams in while its engine decodes, and the input is held
for that block until its last word fits, which is when the engine has consumed P - 1,024 bytes. The estimate assumes
that all blocks are 64 x 64 with six decoded bitplanes and the same payload size, that an engine consumes its payload
at a steady rate over its decode time T, and that the output is always ready. The input is then held for about
T x (P - 1,024) / P per block. Each of the N engines needs a new block every T, so the input keeps all of them busy
only while N x T x (P - 1,024) / P <= T, that is, while P <= 1,024 x N / (N - 1). With four engines this is
1,024 x 4 / 3 = 1,365 bytes. Above it the sustained rate falls to about P / (P - 1,024) engines' worth, for
example two of the four engines' worth (280 M decisions per second) at P = 2,048 bytes. The 512-cycle ring fill is
2% of T and is neglected. With three engines the limit would be 1,536 bytes, and with five 1,280 bytes.

The bench's workload run (``+test=workload``) decodes eight 64 x 64 blocks at six bitplanes with payloads of 514 to
1,040 bytes and the output always ready, two blocks on each of four engines. It measures 1,000 decisions per 1,000
cycles inside the blocks' decision windows on every engine, and 3,889 decisions per 1,000 cycles from the first
accepted header to the last output word, 204,853 decisions over 52,664 cycles (the workload run in the recorded
sign-off of commit 30ac396). Each engine decodes in 96.4% to 98.9% of these cycles. The other 5,803 engine-cycles, 2.8% of the
210,656, lie before, between and after the blocks, and their split below comes from the engines' decision signals in
a simulation of the same run.

* Start, 3,868. The write bus fills one engine at a time, so an engine starts once the payloads of the blocks before
  it are written. Engines 1 to 3 start 959, 1,310 and 1,576 cycles after the first header. 412 cycles of each of these
  come from the first block, whose 1,040-byte payload is 16 bytes more than a ring holds, so that the input waits for
  engine 0 to read its first four words.
* Tail, 1,819. The engines end 4 to 903 cycles before the last output word, because they start at different times
  and their two blocks add up to 50,791 to 52,082 decisions.
* Block changes, 116. A change takes 11 or 12 cycles, and 81 on engine 2, whose second block waits on the write bus
  behind those of engines 0 and 1. A ring holds only one of these payloads, so the second blocks are written as the
  first ones end.

Neither the input rate nor the merger takes a share. The payloads average 748 bytes for 25,600 decisions, far below
the write bus's 2 bytes per cycle, and the last decision comes 4 cycles before the last output word. A longer stream
spreads the start and the tail over more blocks.

The merger sends at most one word per cycle. A row of width W up to 16 gives one word in at least W cycles, so the
output limits the rate when the engines' word rates add up to more than one word per cycle (the sum of 1/W over the
engines decoding narrow blocks is above 1), and on engine 0 or 3 alone, whose credits return more slowly, when it
decodes a block of width 1. Rows of width 1 also wait for the single-port bitmap SRAM, as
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
four-input NAND by a two-input AND of its two earliest inputs and a three-input NAND, a four-input NOR by a two-input OR
and a three-input NOR in the same way, and a four-input multiplexer by three two-input multiplexers in two levels. The
RTL describes no tristate logic, so a tristate cell could only come from the flow's cell choices, and any found is
replaced the same way by an equivalent of permitted cells. The script then re-times with the new parasitics and the
speed grade's functional constraints, like the frozen layout (see `Speed grade`_), repairs with the derived cell lists
and reroutes incrementally. The ECO has a separate sign-off configuration with the same limits and a table of the frozen
database. It is accepted when both of these hold:

* No banned instance remains anywhere in the ECO database, the clock tree and the hold buffers included.
* The outline, the pins, the macro placement and the power grid are identical to the frozen database.

Metal-only ECO
==============

The level ``edec_meco`` builds version 2 of the register map (see `Error clear`_) as a change of metal and vias alone
on the signed-off ``edec_eco`` database, which holds the spare pool. The base layers of that database, every cell in
its place with the fill, stay as they are. No cell is moved, added, removed or resized, and the new logic comes from
the spare cells that the frozen layout holds for this purpose (see `Spare cells`_). Release 2.1 made the change first.
Release 3.0 makes the same change on its own RTL and database, and the speed grade signs off the result at 6.25 ns
(see `Speed grade`_).

The frozen RTL and the top-level testbench stay as they are, because the frozen levels are rebuilt from them. The change
is kept as patches, which make applies to copies of the RTL and the testbench under ``build/``, and new test cases
are new files beside the existing ones. Synthesis of the patched RTL with the frozen level's script and settings
gives the netlist against which equivalence proves the ECO's result. That netlist shows which registers change and
what logic feeds them, but its gates are of any type in the kit. The ECO therefore writes the change as a small
gate-level patch in the pool's cell types (see the budget below) and maps each of its gates by query onto the
nearest free spare of that type to the pins that the gate joins. Each used spare's inputs are moved from their tie
cells to the new nets, and the existing pins whose logic changes, such as the D inputs of the error registers, are
moved from their old nets to the outputs of the new gates.

The output of the error record reaches the enables of the error registers through buffers and inverter pairs, and
release 3.0's patch taps the flip-flop's own output, which drives only the first of these cells and a scan link. Where
a new load would take a net beyond the fan-out limit of 8, the ECO hangs it
on another copy of the same value in that net's tree of buffers and inverters, the nearest one with room, instead of
on the net itself. The ECO of release 2.1 had no such rule and failed on the database of release 3.0 with a net of 9
loads. The tree builder and the repairs use inverter pairs as well as buffers, so the leaf search below follows them
and takes a leaf only with its root's polarity.

The change's four new flip-flops take their clock, reset and scan connections from the existing trees and chains, in
metal alone. The ECO tries the candidate leaves nearest first. A leaf that takes n new sinks, on a clock, a reset or
``scan_en``, must drive at most 8 - n loads before the change, so that it stays within the fan-out limit of 8 also
when two new flip-flops pick the same leaf.

* Clock. A new flip-flop takes only a leaf that already clocks flip-flops of the same clock tree, never a leaf that
  feeds a clock gate's input. Such a leaf arrives earlier than the leaves behind the gate by the gate's delay and the
  buffer levels under it, so a flip-flop on it would launch early into registers on ordinary leaves and eat their hold
  margin, and its new load would delay every flip-flop behind the gate. ``clear_pending`` takes a leaf of ``reg_clk``,
  and ``core_error_clear`` and ``error_fire_last`` leaves of the ungated ``clk``. ``config_held_clear`` takes a leaf
  of the launch register's gated clock first, so that it loads exactly with the other launch bits. If no such leaf has
  room, it takes a ``reg_clk`` leaf and a ``mux2`` that keeps its value outside ``launch_load``, from the nearest
  cluster with a ``mux2`` still free.
* Reset. A leaf buffer of the register reset for ``clear_pending`` and ``config_held_clear``, and of the core reset for
  ``core_error_clear`` and ``error_fire_last``, or a spare buffer from the reset's trunk.
* Scan. Each flip-flop joins a chain of its own clock, so ``clear_pending`` and ``config_held_clear`` join chain 7
  and the other two join ``clk`` chains. Its SCE takes a ``scan_en`` leaf with room, and its SCD takes the Q of the
  nearest chain flip-flop of the same clock domain that does not end its chain, so every chain keeps its last
  flip-flop (see `Scan`_). The old successor of that flip-flop on the chain takes its SCD from the new Q.

The new loads and their wires shift the clock arrival at the new flip-flops and at the other sinks of their leaves,
and the re-timing after the change includes that skew. The ECO reports each new flip-flop's clock arrival against
that of the nearest existing flip-flop on the same clock, and the hold slack at the fast corner of every new path in
both modes. These are the paths listed at the end of the budget below, the path from ``clear_pending`` into
``config_held_clear``, which runs from ``reg_clk`` into the later gated clock with no logic between, and the new scan
links in shift mode. A path with short hold is repaired with a spare buffer in its data path.

The new nets end on spare gate inputs and can run long, so they can break the antenna rule, which sign-off checks. The
ECO's router cures such a violation first with a metal bridge, a jump of the net to a higher layer near the gate
input, and otherwise by joining the net to the diode of the nearest cluster with one still free. It never adds a diode
or any other cell.

The ECO then re-times with the derived kit and its parasitics, as the kit-update ECO does, and repairs setup, hold,
slew and fan-out with spare buffers and routing alone, since a resize would change a base layer. It reroutes the
changed nets incrementally and leaves the other wiring as it was. The acceptance of the kit-update ECO holds at
``edec_meco`` as well: no banned instance remains, and the outline, the pins, the macro placement and the power grid
are identical to those of the frozen database, and so to the kit-update ECO's. The level has its own sign-off
configuration, with the same limits as ``edec_eco``. Its frozen table starts from the ``edec_eco`` database and keeps
its base layers, pins, pin order, outline and ports. The goals record the cells added, removed, resized and moved,
which must all be 0, and the nets rerouted, and setup slack must not be negative. The level writes its own chain
listing with the four new flip-flops in place, and the scan flush runs on it.

Budget of the change
--------------------

The change needs four flip-flops and about 42 gates when no net of the existing netlist can be reused, and a decode
that synthesis already keeps, for example of address 0x04 for the read multiplexer, saves some of them. The ECO's run
on the integrated database of commit 61edbad used 4 flip-flops and 40 gates:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Part
     - Function
     - Cells (run of 61edbad)
   * - Decode of a STATUS write with bit 1 (``status_clear``), and the ID version in read-data bits 1 and 0
     - AND of the access, the write, ``write_data[1]`` and address 0x04. An ID read forces bit 1 high and bit 0 low.
     - 13: ``nor2`` x4, ``nand2`` x3, ``or2`` x2, ``mux2`` x2, ``and2``, ``a21o``
   * - Pending flag (``clear_pending``)
     - Set by ``status_clear``, held unless ``launch_load``
     - Flip-flop, ``a21o``, ``inv``
   * - Launch bit (``config_held_clear``)
     - Takes ``clear_pending`` on the launch clock
     - Flip-flop
   * - Clear pulse (``core_error_clear``)
     - Takes ``capture & config_held_clear`` at every ``clk`` edge
     - Flip-flop, ``and2``
   * - Last cycle's error (``error_fire_last``)
     - Takes ``error_record`` at every ``clk`` edge
     - Flip-flop
   * - Error count bits 15 to 2
     - Each D input AND NOT the clear
     - 14: ``and2`` x7 on the inverted clear, ``nor2b`` x5 on the clear, ``mux2`` x2 with one data input tied low
   * - Error count bit 1
     - ``error_record & error_fire_last`` on the clear, else the old D input
     - ``and2``, ``mux2``
   * - Error count bit 0
     - ``error_record ^ error_fire_last`` on the clear, else the old D input
     - ``xor2``, ``mux2``
   * - Error flag
     - ``error_record | error_fire_last`` on the clear, else the old D input
     - ``or2``, ``mux2``
   * - Fan-out of the clear
     - A copy of the clear for the ``nor2b`` cells, and the inverted clear shared by two buffers among the ``and2``
       cells, so that no net drives more than 8 loads
     - ``inv``, ``buf_2`` x3
   * - Total
     -
     - 4 flip-flops, 40 gates

The clear and its complement feed one gate of every error register, more loads than one net may drive within the
fan-out limit of 8. The ECO hangs the loads beyond 8 on a copy of the same value with room, so a buffered copy of the
clear takes the ``nor2b`` cells and two buffers of the complement share the ``and2`` cells.

Each gate takes the nearest free spare of its kind to the pins that it joins, so the change draws on the status
clusters among the error, launch and register-file registers. Release 3.0's status clusters lie in the west column and
at the west end of engine 0's tile, and the run of 61edbad took its cells there:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cell
     - Used, west column
     - Used, engine 0's tile
     - Per status cluster
     - Per common cluster
   * - ``sdfrbpq_1``
     - 0
     - 4
     - 1
     - 2
   * - ``nand2``
     - 2
     - 1
     - 1
     - 2
   * - ``nor2``
     - 3
     - 1
     - 1
     - 2
   * - ``and2``
     - 1
     - 9
     - 3
     - 3
   * - ``nor2b``
     - 0
     - 5
     - 2
     - 1
   * - ``mux2``
     - 2
     - 5
     - 2
     - 2
   * - ``a21o``
     - 1
     - 1
     - 1
     - 1
   * - ``or2``
     - 2
     - 1
     - 1
     - 2
   * - ``xor2``
     - 0
     - 1
     - 1
     - 1
   * - ``inv``
     - 0
     - 2
     - 1
     - 2
   * - ``buf_2``
     - 0
     - 3
     - 1
     - 1
   * - Flip-flops, gates
     - 0, 11
     - 4, 29
     - 1, 14
     - 2, 20

The change thus took 44 of the pool's 701 logic spares, and most of the pool stays free for a later change. Every gate
on a ``clk`` path lay within 144 um of its pins. Two spares lay beyond 150 um, gates of the register port's address
decode at 160.6 and 172.7 um, on ``reg_clk`` paths with about 37 ns of slack. ``core_error_clear`` took a spare
flip-flop in the status cluster beside the error registers, 19 um from its pins, so the clear pulse runs a short way
to its loads.

Distances, leaves and slacks depend on where the legalization, the clock tree and the hold repair put the cells, so
the budget takes none of them from an earlier database. The ECO measures them by query on the ``edec_eco`` database
that it starts from, and the mapping that it builds is recorded with the ECO's run in the run records: the spares used
by kind and region, the distance from each gate's pins to its spare along the routing directions, the leaves that the
new flip-flops take with their loads before and after, each new flip-flop's clock arrival against its nearest existing
flip-flop, and the setup slack at the slow corner and the hold slack at the fast corner of every new path.

The path from the launch bit through the AND into ``core_error_clear`` is a crossing path within the constraints' bound
(see `Clocks`_). The clear pulse runs unstaged from ``core_error_clear`` through its buffers and gates into the error
registers, a single-cycle path of ``clk`` between flip-flops that hang on the taps of the west column and of engine 0's
tile, with the skew between them. The paths from ``capture`` into ``core_error_clear``, from ``error_record`` into
``error_fire_last``, from ``error_record`` and ``error_fire_last`` through the XOR, AND or OR and the ``mux2`` into the
flag and bits 1 and 0 of the count, and the old D inputs of the error registers, which each gain one gate and the wire
to its spare, are single-cycle paths of ``clk`` as well.

At the speed grade these paths must meet 6.25 ns at slow with the kit update and meet hold at fast. The wire to a
spare costs more than the spare's gate. In the recorded run of 99df7d5 the 16 count bits lost 0.24 to 1.29 ns of setup
slack at slow against ``edec_eco``, about 0.21 ns for the gate and 2.8 ps for each um from the gate's pins to its
spare, with a scatter of up to 0.21 ns about that fit. Count bit 14, whose ``nor2b`` lay 310 um away, lost the
1.29 ns and gave the level's worst path, +0.443 ns, which would be -0.45 ns at 6.25 ns. With its spare within 150 um
(see `Spare cells`_) a rewired bit loses about 0.21 + 0.42 = 0.63 ns, of which 0.42 ns is wire, and at most about
0.85 ns. The paths into the error registers must therefore leave at least 0.9 ns at slow with the kit update before
the change. The error record is there for this (see `Stream errors`_). Their paths start at ``error_record`` and at the
count itself instead of the read pointer of the input buffer, from which the count bits had +1.21 to +1.96 ns at
7.14 ns at ``edec_eco`` in that run, +0.32 to +1.07 ns at 6.25 ns.

In the ECO's run on the integrated database of commit 61edbad, at 6.25 ns with the kit update, the new paths had at
least +1.218 ns of setup slack at slow and +4.186 ns at fast, and at least +0.461 ns of hold slack at slow and
+0.151 ns at fast. The tightest new scan link had +0.136 ns of hold at fast, and the whole block +0.090 ns of setup.

Speed grade
===========

The chip's faster product runs the core clock at 160 MHz (6.25 ns) and takes the same silicon as the 140 MHz product,
sorted at test. The database that the chip takes, that of ``edec_meco``, must therefore also sign off at 6.25 ns with
the updated kit. A fourth level, ``edec_g160``, signs off exactly the files of ``edec_meco`` (the same routed database,
GDS, netlist and changed RTL) with the functional clock at 6.25 ns. The register port, scan shift at 25 MHz, the port
delays in ns, the clock uncertainties, the 5% derates, hold at the fast corner and the outline are the same as for the
140 MHz product. Crossings and asynchronous inputs are bounded at 6.0 ns, a round figure below the grade's period
less the setup uncertainty (see `Clocks`_). The grade's limits cap the longest bound of every mode, so the shift
constraints, which both products share, take 6.0 ns as well (see `Modes`_).

The frozen flow closes at 6.25 ns on the installed kit, so that the kit-update ECO and the metal-only ECO start from
margin. Synthesis, the layout and both ECOs take the speed grade's functional constraints, in the outline of release
2.1 with its pins and SRAM places unchanged (see `Core area and outline`_). The three 140 MHz levels ``edec``,
``edec_eco`` and ``edec_meco`` keep the constraints of the 140 MHz product and are signed off with them, so the
chip's database is signed off at both clocks.

Budgets at 6.25 ns
------------------

A slack of a core-clock path at 7.14 ns loses 0.89 ns at 6.25 ns, and that of a crossing or an asynchronous input
loses 1.0 ns with its bound. The port budgets leave 6.25 - 0.2 - 2.9 = 3.15 ns inside the block for the stream input
and ``s_axis_tready``, and 6.25 - 0.2 - 3.2 = 2.85 ns for ``m_axis_tready`` and the decoded output, each for the path
with its setup time or its clock-to-output delay. The table takes the sign-off timing at slow of the recorded run of
99df7d5 at 7.14 ns, and for the write bus and the credits the integration figures of that run. It gives each path as it
would stand at 6.25 ns with that layout, and the change of release 3.0 with the figures measured so far. The recorded
run of release 3.0 gives every path at every level.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 44

   * - Path
     - Release 2.1 at 7.14 ns (``edec`` / ``edec_eco``)
     - At 6.25 ns unchanged
     - Release 3.0
   * - Decision loop, candidate path: context selector, sequencer or bitmap cache into the current row
     - +0.953 / +0.672
     - +0.063 / -0.218
     - Whole rows in the contexts take the table lookup, 1.71 ns of the recorded path at ``edec_eco``, off the path
       (see `Decision loop`_). Placed, the paths from the context selector have at least the loop's worst slack,
       +0.864 ns (commit 315c806)
   * - Decision loop, current row into the current row (same-context bypass) and into the write-back register
     - +1.515 / +1.336, +2.850 / +2.705
     - +0.63 / +0.45, +1.96 / +1.82
     - The updated row, selected late by the update kind, passes the AND-OR of the next candidate's read and the
       selection against the sign candidate's row (see `Decision loop`_). Placed, at least the loop's worst slack,
       +0.864 ns (commit 315c806)
   * - Decision loop, current row into the context selector's window and into the bit buffer
     - +1.135 / +1.021, +1.197 / +0.999
     - +0.245 / +0.131, +0.307 / +0.109
     - No change of structure. The worst path of the placed loop runs into the window count, +0.864 ns, and +0.714 ns
       in the kit-update trial (commit 315c806, see `Loop margin`_)
   * - Decision loop, current row into the bitmap cache's current word and the enables of its clock gates
     - +1.031 / +0.872
     - +0.141 / -0.018
     - No change of structure. The layout at 6.25 ns closes it: +0.487 ns at ``edec_g160`` in the integrated sign-off
       of commit 61edbad (slack only), whose bitmap cache is that of release 3.0
   * - Decision loop, current row into the packer's FIFO tail entry and into its count
     - +1.910 / +1.789, +1.844 / +1.675
     - +1.02 / +0.90, +0.95 / +0.79
     - None
   * - Decision loop, current row into the bitmap SRAM wrapper's write data (sign bit at a group end)
     - +1.654 / +1.486
     - +0.76 / +0.60
     - None
   * - SRAM read, ``A_DOUT`` into the capture flip-flops
     - +1.020 / +1.013
     - +0.13 / +0.12
     - Each SRAM clock pin one buffer above its capture flip-flops' leaves: +0.075 to +0.259 ns at the frozen level
       (commit 9770315), and +0.092 ns at ``edec_g160`` in the integrated sign-off of commit 61edbad (see `SRAM read
       path`_)
   * - Stream input, ``s_axis_tvalid`` into the register of ``s_axis_tready``
     - +2.267 / +2.222
     - +1.38 / +1.33
     - None
   * - ``s_axis_tready`` to its pin
     - +3.179 / +3.142
     - +2.29 / +2.25
     - None
   * - ``m_axis_tready`` into the output register
     - +1.262 / +1.200
     - +0.37 / +0.31
     - The skid register leaves ``m_axis_tready`` the output register with ``m_axis_tvalid``, the skid register's valid
       flag and gate enable, and the transfer flag (see `Output packing, merging and ordering`_). Worst placed path
       from ``m_axis_tready`` +0.670 to +0.920 ns (commit 9c37c6c). At ``edec_g160`` in the integrated sign-off of
       commit 61edbad: +0.388 ns into the output register, +0.849 ns into the transfer flag, which placement puts
       beside BLOCKS_OUT at the west end of engine 0's tile, +1.044 ns at the skid register's gate enable and +1.126
       ns into its valid flag
   * - ``m_axis_tready`` into the landing counts, pointers, credits and round-robin state
     - +1.333 / +1.265
     - +0.44 / +0.38
     - The skid register takes these off ``m_axis_tready``
   * - Decoded output, ``m_axis_*`` to the pins
     - +2.643 / +2.584
     - +1.75 / +1.69
     - None
   * - Merger grant, landing count into the output register
     - +1.285 / +1.131
     - +0.39 / +0.24
     - Registered waiting flags take the count's compare off the grant
   * - Write bus, engines 0 and 3
     - +2.564, +3.322 / +2.446, +3.222
     - +1.67, +2.43 / +1.56, +2.33
     - None, one register stage in each tile crossed
   * - Ring and output credits, engines 0 and 3, the least
     - +5.046 / +5.013
     - +4.16 / +4.12
     - None
   * - Crossings, register clock into core clock and back (bound 7.0 ns, 6.0 ns at the grade)
     - +5.913, +6.180 / +5.873, +6.169
     - +4.91, +5.18 / +4.87, +5.17
     - None. At ``edec_meco`` the clear's launch bit has +5.692 ns, +4.69 ns against 6.0 ns
   * - Asynchronous inputs, ``rst_n`` and ``reg_rst_n`` into their synchronizers (same bounds)
     - +6.546 / +6.541
     - +5.55 / +5.54
     - None. In shift mode the far clears of ``edec_meco`` have +4.369 ns, +3.37 ns against the 6.0 ns that the shift
       constraints now set for both products
   * - Error registers, read pointer of the input buffer into ERR_COUNT and the flag
     - +1.438 / +1.214
     - +0.55 / +0.32
     - The error record (see `Stream errors`_). This is the distributor path whose synthesis estimate missed 7.14 ns by
       0.13 ns at commit 30ac396 (``runs/sizing.rst``). At ``edec_g160`` in the integrated sign-off of commit 61edbad:
       +0.875 ns from the read pointer into the error record, +1.271 ns from the error record through the metal-only
       ECO's gates into the error registers
   * - Rewired count bits of the status clear, ``edec_meco``
     - +0.443
     - -0.45
     - Status clusters within 150 um and the error record (see `Budget of the change`_). New paths at least +1.218 ns
       in the ECO's run on the integrated database of commit 61edbad
   * - Block start, the ring port's head slot into the bitmap cache and the unstuffer
     - +1.367 / +1.153
     - +0.48 / +0.26
     - None planned. The layout at 6.25 ns sizes it

The integration figures of the same run time the port paths 0.10 to 0.11 ns tighter than sign-off does, so by them
``m_axis_tready`` into the output register would keep +0.27 / +0.20 ns at 6.25 ns unchanged. Every path of the table
must meet 6.25 ns at slow in the frozen database with the installed kit and in both ECO databases with the updated kit,
and RTL changes are judged on the placed design before any routing, by the criterion under `Loop margin`_.
