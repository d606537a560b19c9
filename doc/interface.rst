=========================================
Zebrafinch-EDEC interface specification
=========================================

Zebrafinch-EDEC takes compressed code blocks on a 32-bit AXI4-Stream slave port and returns their decoded bitplanes
on a 32-bit AXI4-Stream master port, both on the core clock ``clk``. A register port on ``reg_clk`` sets the
configuration and reads status. This document gives everything that can be seen at these ports, enough to verify the
block from them. The parameter NUM_ENGINES (3 to 5) shows in the ID register, in the busy bits of STATUS and in the
number of performance register pairs. The block is built with four engines. The core clock runs at 140 MHz, or at
160 MHz in the chip's faster product, which takes the same silicon. Apart from the clock period, everything in this
document holds for both.

All outputs of the block are driven from flip-flops. ``s_axis_tdata`` and the ``reg_*`` inputs go straight to
registers, and ``s_axis_tvalid``, ``s_axis_tlast`` and ``m_axis_tready`` pass through a few gates into flip-flops and
one clock gate's enable (the stream ready, the load of the output register, the valid flag and the clock gate of the
skid register behind it, and the flag from which BLOCKS_OUT counts), so no path runs combinationally from an input to
an output.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 12 25 8 22

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - 7.14 ns (6.25 ns at 160 MHz), 40 ns in shift mode
     - west
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - asynchronous
     - west
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - 40 ns
     - west
     - Register port clock, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - asynchronous
     - west
     - Register reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - 2.9 ns input delay
     - north
     - Stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - 2.9 ns input delay
     - north
     - Stream valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - 2.9 ns input delay
     - north
     - Last word of a code block
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - 2.9 ns output delay
     - north
     - Stream ready
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - 3.2 ns output delay
     - south
     - Sign and magnitude bits of a group
   * - ``m_axis_tuser``
     - out
     - 25
     - ``clk``
     - 3.2 ns output delay
     - south
     - Tag, bitplane and group
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - 3.2 ns output delay
     - south
     - Output valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - 3.2 ns output delay
     - south
     - Last word of a code block
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - 3.2 ns input delay
     - south
     - Output ready
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 18 ns input delay
     - west
     - Access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 18 ns input delay
     - west
     - 1 for a write
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - 18 ns input delay
     - west
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 18 ns input delay
     - west
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 18 ns output delay
     - west
     - Access acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 18 ns output delay
     - west
     - Read data
   * - ``scan_en``
     - in
     - 1
     -
     - static in each mode
     - west
     - 1 in shift mode, opens the clock gates
   * - ``test_mode``
     - in
     - 1
     -
     - static in each mode
     - west
     - 1 in shift mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - chain clock
     - 18 ns in shift mode
     - west
     - Scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     - chain clock
     - 18 ns in shift mode
     - west
     - Scan chain outputs (0 in functional simulation of the RTL)

A budget is the delay outside the block. It is counted from the clock edge as it arrives, on average, at the block's
registers, which is the edge at the block's clock pin plus the mean insertion delay of the block's clock tree. The
block has the rest of the cycle less the clock uncertainty. The integration notes give the insertion delay of each
clock. The resets are asserted asynchronously and released inside the block through
two-stage synchronizers on their clocks.

Stream input
============

The input is an AXI4-Stream slave without ``tkeep`` or ``tstrb``. A word is transferred at a rising edge of
``clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both high. Once the source raises ``s_axis_tvalid``, it must
hold ``s_axis_tdata`` and ``s_axis_tlast`` stable until the transfer, as AXI4-Stream requires. The block may hold
``s_axis_tready`` low for any number of cycles, for example while no engine can take the next block. During a
payload it accepts about one word every two cycles.

Code block format
-----------------

A code block is two header words followed by its payload, and ``s_axis_tlast`` marks its last word. That is header
word 1 when the length is 0, and the last payload word otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Word
     - Bits
     - Field
   * - Header word 0
     - 31:20
     - Sync pattern, ``0xEDC``
   * -
     - 19:8
     - Tag of the code block
   * -
     - 7:5
     - Reserved, ignored
   * -
     - 4:0
     - Top bitplane, 0 to 30 (31 is a bad header)
   * - Header word 1
     - 31:28
     - Reserved, ignored
   * -
     - 27:22
     - Width - 1 (width 1 to 64)
   * -
     - 21:16
     - Height - 1 (height 1 to 64)
   * -
     - 15:0
     - Payload length in bytes, 0 to 65,535
   * - Payload
     -
     - ceil(length/4) words. The first byte is in bits 31:24, then 23:16, 15:8 and 7:0. Unused bytes of the last
       word are ignored.

The payload is the MQ code of the block, as described in the specification (sections Context model and Arithmetic
decoder). Bytes past the declared length are read as ``0xFF`` by the decoder.

Stream example
--------------

A block with tag ``0x012``, top bitplane 2, width 5 and height 2 holds the coefficients below.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * -
     - Column 0
     - Column 1
     - Column 2
     - Column 3
     - Column 4
   * - Row 0
     - 5
     - -3
     - 0
     - 1
     - 0
   * - Row 1
     - 0
     - 2
     - -6
     - 0
     - 3

An Annex C encoder with its standard flush codes them into the five bytes ``C3 6D A4 89 1F``. The block arrives as
four words.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Word
     - ``tdata``
     - ``tlast``
     - Content
   * - 0
     - ``0xEDC01202``
     - 0
     - Sync, tag ``0x012``, top bitplane 2
   * - 1
     - ``0x01010005``
     - 0
     - Width - 1 = 4, height - 1 = 1, length 5
   * - 2
     - ``0xC36DA489``
     - 0
     - Payload bytes 0 to 3
   * - 3
     - ``0x1F000000``
     - 1
     - Payload byte 4, three unused bytes

Decoded output
==============

The output is an AXI4-Stream master. Once ``m_axis_tvalid`` is high, it stays high and ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` stay stable until the word is transferred at a rising edge with
``m_axis_tready`` high. ``m_axis_tvalid`` does not wait for ``m_axis_tready``. Any pattern of ``m_axis_tready`` is
allowed, and each word is sent once, with no loss and no repetition.

Output word
-----------

A decoded bitplane gives one word for each group of 16 coefficients of a row.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Bits
     - Content
   * - ``tdata[15:0]``
     - Magnitude bits of the group in this bitplane. Bit i belongs to column 16q + i.
   * - ``tdata[31:16]``
     - Sign bits (1 for negative) of the coefficients that became significant in this bitplane, 0 for all other
       coefficients. Bit 16 + i belongs to column 16q + i.
   * - ``tuser[24:13]``
     - Tag of the code block
   * - ``tuser[12:8]``
     - Bitplane, or 31 for an empty-block word
   * - ``tuser[7:0]``
     - Group, row * 4 + q, with q = column / 16
   * - ``tlast``
     - 1 on the last word of the code block

A block of width W and height H has groups for rows 0 to H-1 and q = 0 to ceil(W/16)-1. Bits for columns at or
beyond W are 0. The bitplanes run from the top bitplane down to the truncation bitplane that the block was given when
it was accepted (see `Where requests meet`_).

A block whose length is 0, or whose truncation bitplane is above its top bitplane, gives a single empty-block word:
``tdata`` = 0, ``tuser`` = {tag, 5'd31, 8'd0}, ``tlast`` = 1.

Output example
--------------

With TRUNC = 0 the example block gives six words.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 10 10 16 22

   * - Word
     - ``tuser``
     - Bitplane
     - Group
     - ``tlast``
     - ``tdata``
     - Meaning
   * - 0
     - ``0x0024200``
     - 2
     - 0
     - 0
     - ``0x00000001``
     - Column 0 becomes significant, positive
   * - 1
     - ``0x0024204``
     - 2
     - 4
     - 0
     - ``0x00040004``
     - Column 2 becomes significant, negative
   * - 2
     - ``0x0024100``
     - 1
     - 0
     - 0
     - ``0x00020002``
     - Column 1 becomes significant, negative
   * - 3
     - ``0x0024104``
     - 1
     - 4
     - 0
     - ``0x00000016``
     - Columns 1 and 4 become significant (positive), column 2 refines to 1
   * - 4
     - ``0x0024000``
     - 0
     - 0
     - 0
     - ``0x0000000B``
     - Column 3 becomes significant (positive), columns 0 and 1 refine to 1
   * - 5
     - ``0x0024004``
     - 0
     - 4
     - 1
     - ``0x00000010``
     - Column 4 refines to 1

The block takes 36 decisions. With TRUNC = 1 it gives words 0 to 3 only, with ``tlast`` on word 3, in 25 decisions.
With TRUNC = 3 it gives the single empty-block word ``tuser`` = ``0x0025F00``, ``tdata`` = 0, ``tlast`` = 1.

Ordering
--------

The words of one block come in a fixed order: bitplanes from the top down, then rows from 0 up, then groups from
q = 0 up. ``m_axis_tlast`` is set on the last word of each block and on no other word.

The order between blocks is free. Blocks decode on different engines and finish in any order, and the words of
different blocks may interleave word by word. The downstream logic must sort words by tag. Tags must differ among the blocks in flight, from header word 0 until
the block's last word has been transferred. The block does not check them. Blocks with discarded headers (see
`Stream errors`_) produce no words.

Stream errors
=============

Each stream error sets STATUS bit 1, increments ERR_COUNT (saturating at ``0xFFFF``) and writes the tag from the
block's header word 0 and the error code to ERR_INFO. In version 1 of the block STATUS bit 1 and ERR_COUNT return to
0 only with a core reset. Version 2 also clears them on a register write (see `Stream error clear`_). A block has at
most one error. Codes 1 and 2 take precedence over code 3 on the same word.

.. list-table::
   :header-rows: 1
   :widths: 7 38 55

   * - Code
     - Condition
     - Outcome
   * - 1
     - Header word 0 has a sync field other than ``0xEDC``, or top bitplane 31.
     - Words are accepted and discarded up to and including the next ``tlast``. No output.
   * - 2
     - Header word 1 has width - 1 above GEOM[5:0] or height - 1 above GEOM[13:8].
     - Words are accepted and discarded up to and including the next ``tlast``. No output.
   * - 3
     - ``tlast`` on header word 0.
     - The word is discarded. No output. The next word is a new header word 0.
   * - 3
     - ``tlast`` on header word 1 with a length above 0, or on a payload word before the last.
     - The block is decoded as if the missing payload words were ``0xFFFFFFFF``, and its words are sent as usual.
       The next word is a new header word 0.
   * - 4
     - No ``tlast`` on the block's last word.
     - The words after the declared length are accepted and discarded up to and including ``tlast``. The block
       decodes normally.

Register port
=============

Handshake
---------

The register port uses a four-phase handshake on ``reg_clk``:

1. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``. It holds all four until it sees
   ``reg_ack`` high.
2. The block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` holds the data while ``reg_ack`` is
   high. Its value at any other time has no meaning.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may start the next access once it sees ``reg_ack`` low.

The host must rely on the handshake, not on a cycle count. In this design every access, read or write, is answered at
the edge after the one at which the block registers the request, as in the example below of a host that changes its
outputs just after the edge where it sees a change. ``reg_ack`` therefore rises at the second rising edge of
``reg_clk`` after ``reg_req`` rises. This bound holds whatever ``clk`` does, also while it is stopped or the core is
in reset, because status reads are answered from a copy on the register side (see `Status copy`_).

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 66

   * - Edge
     - ``reg_req``
     - ``reg_ack``
     - Event at this edge of ``reg_clk``
   * - 1
     - 1
     - 0
     - The block registers the request (the host raised it after edge 0).
   * - 2
     - 1
     - 1
     - The write takes effect, or ``reg_rdata`` is loaded, and ``reg_ack`` rises.
   * - 3
     - 1
     - 1
     - The host sees ``reg_ack`` high and drops ``reg_req`` after this edge.
   * - 4
     - 0
     - 1
     - The block registers the dropped request.
   * - 5
     - 0
     - 0
     - ``reg_ack`` falls.
   * - 6
     - 0
     - 0
     - The host sees ``reg_ack`` low and may raise ``reg_req`` after this edge.

Such a host completes one access every six cycles (240 ns).

Register map
------------

Addresses are word addresses on ``reg_addr``. Reads of unmapped addresses return 0. Writes to read-only or unmapped
addresses are ignored. Bits not listed read as 0. STATUS is read-only in version 1. In version 2 its bit 1 is
write-1-to-clear (W1C): a write with bit 1 at 1 requests a clear of the stream errors, and the other bits of the
written word are ignored. The version field of ID tells the two apart.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - ``0xEDEC0N0V``
     - [31:16] ``0xEDEC``, [11:8] NUM_ENGINES (N), [7:0] version (V), 1 or 2. With four engines, as built, it reads
       ``0xEDEC0401`` in version 1 and ``0xEDEC0402`` in version 2.
   * - 0x01
     - CTRL
     - RW
     - 0
     - [0] ENABLE. The block accepts a new code block only while the core's copy of ENABLE is 1.
   * - 0x02
     - TRUNC
     - RW
     - 0
     - [4:0] truncation bitplane. Bitplanes below it are not decoded.
   * - 0x03
     - GEOM
     - RW
     - ``0x3F3F``
     - [5:0] nominal width - 1, [13:8] nominal height - 1
   * - 0x04
     - STATUS
     - RO, W1C [1] in version 2
     - ``0x00000008``
     - [0] CFG_CURRENT, the core holds the values last written. [1] stream error seen since the core reset, or in
       version 2 since the core reset or the last clear. [2] core ready, the core reset is over and the
       configuration has arrived. [3] STALE, the status copy that this read returns may be out of date (see
       `Status copy`_). [8 + e] engine e busy, for e = 0 to NUM_ENGINES - 1.
   * - 0x05
     - ERR_COUNT
     - RO
     - 0
     - [15:0] stream errors since the core reset, or in version 2 since the core reset or the last clear,
       saturating
   * - 0x06
     - ERR_INFO
     - RO
     - 0
     - [11:0] tag of the last errored block, [14:12] its error code
   * - 0x07
     - BLOCKS_IN
     - RO
     - 0
     - Blocks accepted for decoding since the core reset, 32 bits, wrapping
   * - 0x08
     - BLOCKS_OUT
     - RO
     - 0
     - Blocks whose word with ``tlast`` has been transferred since the core reset, each counted one ``clk`` cycle
       after that transfer, 32 bits, wrapping
   * - 0x10 + 2e
     - PERF_DECISIONS[e]
     - RO
     - 0
     - Decisions of engine e since the core reset, 32 bits, wrapping
   * - 0x11 + 2e
     - PERF_CYCLES[e]
     - RO
     - 0
     - Cycles of engine e from each block's first decision to its last, inclusive, summed, 32 bits, wrapping

With four engines, as built, the registers that depend on the engine count are these:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Address
     - Contents
   * - 0x00
     - ``0xEDEC0401`` in version 1, ``0xEDEC0402`` in version 2
   * - 0x04
     - Busy bits of engines 0 to 3 in bits 11 to 8. Bits 31 to 12 read 0.
   * - 0x10, 0x11
     - PERF_DECISIONS and PERF_CYCLES of engine 0
   * - 0x12, 0x13
     - PERF_DECISIONS and PERF_CYCLES of engine 1
   * - 0x14, 0x15
     - PERF_DECISIONS and PERF_CYCLES of engine 2
   * - 0x16, 0x17
     - PERF_DECISIONS and PERF_CYCLES of engine 3
   * - 0x09 to 0x0F, 0x18 to 0x3F
     - Unmapped, read 0

TRUNC holds all 32 values of its field. A value of 31 lies above all top bitplanes, so each block then gives only
its empty-block word.

BLOCKS_IN counts each block whose header has passed the sync, top-bitplane and size checks, including blocks with code 3
or 4 and empty blocks. A block is counted when its header word 1 is checked, possibly before an engine is free for it.
BLOCKS_IN does not count blocks discarded with code 1 or 2, or a lone header word 0. Once the stream is idle and all
words have been transferred, BLOCKS_IN equals BLOCKS_OUT. An engine is busy from the arrival of a block's header at the
engine until it has released its last held block and the last word of that block has left the engine.

Registers 0x04 to 0x1F, except STATUS bits 0 and 3, read the status copy, a snapshot of the core taken in one
``clk`` cycle of a crossing round. STATUS bits 0 and 3 are kept on the register side. After a register reset, and
until the first copy after it, registers 0x04 to 0x1F read 0 apart from STALE, so STATUS reads ``0x00000008``. The
snapshot of a round is taken before that round's configuration is applied, so after a core reset STATUS bit 2 reads
1 from the second copy on. CFG_CURRENT reads 1 after a register reset once a round that started after the reset has
ended (see `Configuration crossing`_). After both resets, with no write since and no block received, STATUS reads
``0x00000008`` until the first copy, or ``0x00000009`` once a round has ended while the core is still in its reset,
then ``0x00000001`` from the first copy and ``0x00000005`` from the second. After a register reset alone it reads
``0x00000008`` until the first copy, then ``0x00000004`` until a round that started after the reset has ended, and
``0x00000005`` from then on.

Configuration crossing
----------------------

The configuration (ENABLE, TRUNC and GEOM) reaches the core through continuous crossing rounds, each of which
delivers the whole configuration and brings back one status snapshot. With the nominal clocks a round takes 6 to 8
``reg_clk`` cycles, 0.24 to 0.32 us. Most of it is spent on the register side, and the core answers each edge of the
request within three ``clk`` cycles, or four when its synchronizer resolves one edge late. A round ends at a
``reg_clk`` edge at which CFG_CURRENT, STALE and the status copy are updated together. A register write applies in the
core at the first round that starts after the write. CFG_CURRENT falls when CTRL, TRUNC or GEOM is written, even with
an unchanged value, and rises again at the end of the first round that starts after the write. This takes at most two
rounds: under 20 ``reg_clk`` cycles with the nominal clocks, and up to 28 while ``clk`` runs at least as fast as
``reg_clk``. A host that needs a new value to apply from a known point in the stream writes it, waits until
CFG_CURRENT reads 1 and only then sends the next block.

Neither reset stops the rounds, and a reset of either side, of any length and at any phase of a round, leaves the
two sides in step. During a register reset each round start loads the register file's reset values, and the reset
clears the ENABLE that the open round carries at once. The core's first capture after the assertion therefore takes
ENABLE 0 (or either value of ENABLE if it meets the assertion), and the first capture of a round that started after
the assertion takes the reset values of TRUNC and GEOM, whole. A round that is open when the register reset ends may
carry values from before it, so CFG_CURRENT reads 0 until the end of the first round that starts after the reset has
ended, at most two rounds. A write made after the reset applies in the first round that starts after the write, as
always. This holds whatever ``clk`` does, also when it stopped during a round and restarts at any rate.

Status copy
-----------

At the end of each round the register side copies the snapshot that the core took in that round, all words at one
``reg_clk`` edge. A read of 0x04 to 0x1F returns a word of the copy as it stood before the edge at which ``reg_ack``
rises. Every copy is one whole snapshot, taken by the core in a single ``clk`` cycle in which no core reset acted, and
a round that cannot deliver such a snapshot leaves the copy as it is. Two reads can return words of different
copies. The copy only changes to a newer snapshot, except that a register reset clears it to 0.

The age of the copy at a read is the number of ``reg_clk`` cycles from the edge at which the copy was taken to the
edge at which ``reg_ack`` rises. STALE (STATUS bit 3) reads 1 when

* no copy has been taken since the register reset,
* a round has ended without a copy since the copy was taken, which happens only when a core reset cuts the round,
  or
* the copy is 15 or more cycles old.

When STALE reads 0, the snapshot returned was taken by the core no more than 19 ``reg_clk`` cycles (760 ns) before
the edge at which ``reg_ack`` rises. STALE describes the copy of its own read, and a later read returns the same
copy or a newer one. While ``clk`` runs at least as fast as ``reg_clk`` and neither reset is asserted, a new copy
follows at most 14 cycles after the last (6 to 8 with the nominal clocks), so STALE reads 0 from the first copy
after the last reset on. With ``clk`` slower than ``reg_clk`` the rounds take longer, and STALE can read 1 between
copies.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Words read from 0x04 to 0x1F
     - STALE
   * - Both clocks run, ``clk`` at least as fast as ``reg_clk``
     - The copy of the last round, at most 14 cycles old
     - 0
   * - ``clk`` stopped
     - The copy of the last round that ended. At most one round ends after the stop, and its copy holds the core's
       state from before the stop.
     - 1 from at most 20 cycles after the last ``clk`` edge
   * - ``clk`` restarted
     - The old copy until the first round end after the restart, then the new one. While ``clk`` runs at least as
       fast as ``reg_clk``, that round end comes at most 15 cycles after the first ``clk`` edge, the most being
       reached when no round is open and the core still owes the acknowledge fall of the last one.
     - 0 from the new copy on
   * - ``rst_n`` asserted
     - A copy taken before the assertion, until the first copy after the release. That copy has the counters at 0 and
       STATUS bit 2 at 0. See `Core reset during a round`_.
     - 1 from at most 17 cycles after the assertion until the first copy after the release
   * - ``reg_rst_n`` asserted
     - 0 until the first copy after the release, which takes the core's snapshot of that round. The core's counters
       are not cleared.
     - 1 until the first copy after the release

The bounds in cycles allow each synchronizer to resolve one edge late. Edges of a divided ``reg_clk`` that coincide
with edges of ``clk`` count as a synchronizer one edge late in every bound. With the nominal clocks and no late
synchronizer, a stopped ``clk`` sets STALE within 19 cycles of its last edge, and a restarted one brings a new copy
within 4 cycles of its first edge when a round is open, or 7 when the core still has to answer the end of the last
round.

For example, take a copy with BLOCKS_IN = 25 and STATUS = ``0x00000005`` (configuration current, core ready), taken
at edge 0 of ``reg_clk``. The next round starts at edge 2, and ``clk`` stops 10 ns later, before the core has taken
the round's snapshot. The round stays open.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - 8
     - A read of BLOCKS_IN, requested after edge 6, is answered with 25.
   * - 12
     - A read of STATUS is answered with ``0x00000005``. The copy is 12 cycles old.
   * - 16
     - A read of STATUS is answered with ``0x0000000D``. The copy is 16 cycles old, and STALE reads 1.
   * - 30
     - ``clk`` restarts just after this edge, and the core takes the open round's snapshot within three of its
       edges.
   * - 34
     - The round ends and the new copy is taken. A read answered at this edge still returns the old copy, with
       STALE 1.
   * - 35
     - Reads from this edge on return the new copy, with STALE 0.

Core reset during a round
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` can be asserted at any phase of a round and for any length, and the register port answers throughout.
The rounds go on during the reset while ``clk`` runs, and the core answers each request as usual, but the reset holds
the core's ready flag at 0. A round whose snapshot the reset may have cut, and every round that ends while the reset
lasts, therefore ends without a copy, and STALE reads 1 from the edge after it. Every copy is still one whole
snapshot. It is either the last one taken before the assertion or one taken after the release, never a mix of the
two. Once a round has ended without a copy, STALE reads 1 until the first copy after the release, and it reads 1 from
at most 17 cycles after the assertion, whichever phase it met, while the reset lasts. The first round whose capture
comes after the release brings a copy with the counters cleared and STATUS bit 2 at 0, within 18 cycles of the
release when ``clk`` is at least as fast as ``reg_clk``, and the next round sets bit 2. A short reset that meets no
capture, for example one asserted after a round end and released before the next capture, ends no round without a
copy: the copy taken before it stays current, and the next copy reads STATUS bit 2 as 0 with the counters cleared.

For example, take the nominal clocks, no write pending, and a copy with BLOCKS_IN = 25 taken at the end of the last
round. The next round starts at edge 0, and ``rst_n`` is asserted 10 ns later, before the core takes the round's
snapshot.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - 0
     - The round starts. About 20 ns later the core takes the round's snapshot and raises the acknowledge, and the
       reset keeps the ready flag at 0.
   * - 4
     - The round ends without a copy, because the register side found the ready flag at 0. A read answered at this
       edge returns BLOCKS_IN = 25 and STATUS ``0x00000005``.
   * - 5
     - Reads return BLOCKS_IN = 25 and STATUS ``0x0000000D``, with STALE 1. The rounds go on, starting at edges 6,
       12 and so on, and each ends without a copy while the reset lasts.
   * - 40
     - The round that started at edge 36 ends without a copy, and ``rst_n`` is released just after this edge.
   * - 46
     - The round that started at edge 42, whose capture came after the release, ends. Reads from edge 47 on return
       its copy, with BLOCKS_IN = 0 and STATUS ``0x00000001``.
   * - 52
     - The next round ends, and STATUS reads ``0x00000005`` from edge 53.

Had ``rst_n`` been asserted one cycle later, after the round's snapshot but before the register side could rely on
it, the round would also have ended without a copy. Had it been asserted at edge 3, the copy of edge 4 would hold
the round's snapshot, taken before the reset, and STALE would read 1 from edge 11, after the next round has ended
without a copy. The specification gives the phases of a round at which each outcome applies.

Stream error clear
------------------

Version 2 of the block (ID version field 2, the metal-only revision) lets the host clear STATUS bit 1
and ERR_COUNT without a core reset. The host writes STATUS (address 0x04) with bit 1 at 1, and the write is
acknowledged like any other. Version 1 has no clear: a write to STATUS is ignored there, and STATUS bit 1 stays set
until the next core reset.

The clear is carried to the core like a configuration write, by the first crossing round that starts after the write's
acknowledge. The core takes it at
that round's capture edge, which ends the capture cycle, and acts on it at the end of the next ``clk`` cycle, the
clearing cycle. The clear removes from STATUS bit 1 and ERR_COUNT every error recorded before the capture cycle, also
one recorded after the write's acknowledge. The round's status snapshot, taken at the capture edge, still holds all of
these. An error recorded in the capture cycle or in the clearing cycle is not in that snapshot, so it is counted after
the clear instead, and ERR_COUNT starts again from 0, 1 or 2. Every error thus shows either in the copy of the round
that carries the clear or in the count after it, and none is lost or counted twice. ERR_INFO is not cleared. It keeps
the tag and code of the last error until the next error or core reset, so after a clear it can describe an error that
ERR_COUNT no longer counts. ERR_COUNT counts on from its new value and saturates at ``0xFFFF`` as before. The clear
changes nothing else: a write to STATUS is no configuration write, so CFG_CURRENT does not fall, and STALE, core
ready, the busy bits and the other counters are not touched.

The table gives the values at the end of the clearing cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Stream errors in the capture and clearing cycles
     - STATUS bit 1
     - ERR_COUNT
     - ERR_INFO
   * - None
     - 0
     - 0
     - Unchanged, the last error before the capture cycle
   * - One, in the capture cycle
     - 1
     - 1
     - That error
   * - One, in the clearing cycle
     - 1
     - 1
     - That error
   * - One in each
     - 1
     - 2
     - The error of the clearing cycle

The copy of the round that carries the clear thus still shows the flag and the count from before the clear. The copy of
the next round shows the count after the clear, with the errors recorded since. A read of STATUS or ERR_COUNT therefore
returns cleared-or-newer values once ``reg_ack`` rises after the end of the round that follows the one carrying the
clear. Before that edge it can return either the values from before the clear or newer ones.

The bound in ``reg_clk`` cycles follows from the round timing under `Configuration crossing`_ and `Status copy`_. Away
from a register reset, the longest wait arises when the clear is acknowledged at the edge at which a round starts,
because that round was loaded before the write and does not carry the clear. The round that carries it then starts one
round length L later, the next round another L later, and that round ends E cycles after its start, where E is the
part of a round from its start to its end. A read answered at the edge after the round end is the first that is sure
to return cleared-or-newer values. The clear acts one ``clk`` cycle after the capture, and the next capture comes
several ``reg_clk`` cycles later, so that cycle adds nothing to the bounds. An error is recorded in the ``clk`` cycle
at whose end STATUS bit 1, ERR_COUNT and ERR_INFO take it, one cycle after the core has checked the word that carries
it, and these registers reach the register port only through the round's snapshot. A core cycle is at most 7.14 ns,
less than one ``reg_clk`` cycle, so the bounds below, and the other bounds of this document in ``reg_clk`` cycles, are
the same at both clock rates of the core.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Clocks
     - L
     - E
     - Cleared-or-newer from (``reg_clk`` cycles after the clear's ``reg_ack`` rises)
   * - Nominal, no synchronizer late
     - 6
     - 4
     - 2L + E + 1 = 17 (680 ns)
   * - Nominal, synchronizers one edge late
     - 8
     - 5
     - 22 (880 ns)
   * - ``clk`` at least as fast as ``reg_clk``, no synchronizer late
     - 10
     - 6
     - 27
   * - ``clk`` at least as fast as ``reg_clk``, synchronizers one edge late
     - 14
     - 8
     - 37 (1.48 us)

The rows follow one rule. Let c be the number of ``reg_clk`` cycles that three ``clk`` cycles take, rounded up, or four
``clk`` cycles with synchronizers one edge late. Then L = 2c + 4 and E = c + 3, or L = 2c + 6 and E = c + 4 with late
synchronizers. The same rule gives the bound while ``clk`` runs slower than ``reg_clk``. With ``clk`` at 100 ns, for
example, c is 8, L is 20 and E is 11, so reads return cleared-or-newer values from 52 cycles (2.08 us) after the
acknowledge. STALE can then read 1 between copies (see `Status copy`_), which changes nothing in these bounds.

The bounds hold while both clocks run and no core reset acts. A clear can only be written once a register reset has
ended, and every round start loads the launch register, so the bounds hold after a register reset as well.

The host sees neither the capture nor the clearing cycle, so at the ports the clear takes effect somewhere between its
acknowledge and the bound. An error whose word is accepted (``s_axis_tvalid`` and ``s_axis_tready`` high at a
``clk`` edge) within that window may be counted before the clear or after it, and the split between the two sides is
free. Whatever the split, the last count from before the clear, which the copy of the round that carries the clear
holds, and the count after the clear add up to the errors sent since the count last started from 0, as long as
ERR_COUNT does not saturate. The delay from the transfer of a word to the recording of its error is not specified for
any code and has no upper bound, because a word can wait in the input buffer while the block ahead of it waits for an
engine (see `Where requests meet`_). It is therefore free within the window as well, and an error whose word was
accepted before the acknowledge can also be counted after the clear if it is recorded late. A bench can rely on two
limits: an error that a read answered before the clear's acknowledge already counted is removed by the clear, and an
error whose word is accepted after the bound is counted after it.

If STATUS bit 1 read 1 before the clear, a read of 0 with STALE at 0 after it shows that the clear has been taken
and that no error has followed, and otherwise the host waits for the bound. `Where requests meet`_ gives the cases in
which a clear meets an error, a reset, a stopped clock or another write.

For example, take the nominal clocks, no synchronizer resolving late, and a copy with STATUS ``0x00000007``
(configuration current, stream error seen, core ready), ERR_COUNT 3 and ERR_INFO ``0x3012`` (code 3, tag ``0x012``).
The host writes ``0x00000002`` to STATUS, and the write is acknowledged at edge 0, the edge at which a round starts.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - 0
     - The clear is acknowledged and waits. The round that starts at this edge does not carry it.
   * - 4
     - The round ends, and its copy holds the values from before the clear.
   * - 6
     - The next round starts and carries the clear. About 20 ns later the core captures it and takes the round's
       snapshot, still with ERR_COUNT 3, and one ``clk`` cycle (7.14 ns, 6.25 ns at 160 MHz) after that the flag and the
       count are cleared. A read of ERR_COUNT, requested after edge 4, is answered with 3.
   * - 10
     - The round ends, and its copy still holds STATUS ``0x00000007`` and ERR_COUNT 3.
   * - 12
     - The next round starts, and its capture takes the cleared values.
   * - 16
     - The round ends and the new copy is taken. A read answered at this edge still returns the old copy.
   * - 17
     - Reads from this edge on return STATUS ``0x00000005``, ERR_COUNT 0 and ERR_INFO ``0x3012``.

A clear acknowledged at edge 1 to 5 rides the same round, so the cleared values come at edge 17 as well, 12 to 16
cycles after the acknowledge. Had one stream error been recorded in the capture cycle or in the clearing cycle after
edge 6, and none later, the reads from edge 17 on would return STATUS ``0x00000007``, ERR_COUNT 1 and that error in
ERR_INFO. With an error in each of the two cycles they would return ERR_COUNT 2 and the second error in ERR_INFO. The
copy taken at edge 10 holds ERR_COUNT 3 in every case, so the two copies together count every error once.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Register write while engines decode
     - The value applies to blocks whose header word 1 is accepted after the round that carries it. Blocks already
       accepted keep the TRUNC that they were given, and their size check stands.
   * - TRUNC or GEOM change against stream order
     - Both are sampled from the core's copy when header word 1 is accepted. A block whose header word 1 is accepted
       while CFG_CURRENT is 0 may get either the old or the new value.
   * - ENABLE cleared during a block
     - The block that has been started (header word 0 accepted) is received in full, including any discard after an
       error. ``s_axis_tready`` then stays low at the next header word 0 until ENABLE is 1 again.
   * - Two blocks for one engine
     - Blocks are assigned one at a time in stream order. Each goes to the engine holding the fewest blocks among
       those with a free header slot and enough free ring words, with ties to the lowest engine number. The rule works
       on the distributor's counts of blocks and free words, which see an engine's release, ring read or dropped word
       in cycle c from the end of cycle c + 2 + h on, with h = 0 for engines 1 and 2 and h = 1 for engines 0 and 3.
       Header word 1 is checked in cycle k, at the earliest two cycles after its transfer, and the engine is chosen
       in cycle k + 2 from the counts as they stood in cycle k + 1, or in the first later cycle in which an engine
       qualifies, from the counts of the cycle before. So an event in cycle c counts for a header word 1 checked in
       cycle c + 2 + h or later. The chosen engine shows
       in the busy bits, PERF_DECISIONS and PERF_CYCLES. While no engine qualifies, the block takes exactly four
       words after its header word 1 into its input buffer, as far as the source offers them, and then holds
       ``s_axis_tready`` low.
   * - Two engines with output in the same cycle
     - The merger takes one word per cycle in round-robin order. The order between blocks is free.
   * - Read of a status register while it changes
     - The read returns a word of the status copy, which holds one whole snapshot. All words of one snapshot are
       taken in the same ``clk`` cycle, so they agree with each other (for example BLOCKS_OUT never exceeds
       BLOCKS_IN). Two reads may come from different copies. A read answered at the edge that takes a new copy
       returns the old one.
   * - Read of a status register while ``clk`` is stopped or the core is in reset
     - Answered at the usual edge, from the copy, with STALE as given under `Status copy`_.
   * - Read after a write to the same register
     - The handshake orders them. A read after the write's acknowledge returns the new value of CTRL, TRUNC or
       GEOM. A read of STATUS or ERR_COUNT shows a clear only later (see `Stream error clear`_).
   * - Stream error in the capture cycle of a clear, the ``clk`` cycle that ends at the capture edge
     - The error is counted after the clear: STATUS bit 1 reads 1, ERR_COUNT 1, and ERR_INFO holds the error. The
       round's snapshot is taken at the edge that records the error and does not hold it, and the next round's
       snapshot does, so the error is neither lost nor counted twice.
   * - Stream error in the clearing cycle, the ``clk`` cycle after the capture edge
     - As in the capture cycle: the error is counted after the clear, with STATUS bit 1 at 1, ERR_COUNT 1 and the
       error in ERR_INFO. The round's snapshot, taken one cycle earlier, does not hold it, and the next one does.
   * - Stream errors in both the capture and the clearing cycle
     - Both are counted after the clear: STATUS bit 1 reads 1, ERR_COUNT 2, and ERR_INFO holds the error of the
       clearing cycle. The round's snapshot holds neither, and the next one holds both.
   * - Two or more clears between two round starts
     - They act as one clear, taken by the next round. A clear written after the start of a round that already
       carries one is taken one round later as a second clear. The snapshot of its own round holds the errors
       counted since the first clear, and the second clear removes them like any other.
   * - Write to STATUS with bit 1 at 0, or with other bits at 1
     - Acknowledged as usual. Only a 1 in bit 1 acts, no bit of STATUS is written, and CFG_CURRENT does not fall.
       In version 1 every write to STATUS is ignored.
   * - Clear and a write to CTRL, TRUNC or GEOM
     - Writes acknowledged between the same two round starts reach the core in the same round. The configuration
       takes effect at the capture and the clear one ``clk`` cycle later. CFG_CURRENT falls and rises for the
       configuration write alone. Once it reads 1 after a configuration write that followed the clear, the core has
       captured the clear, and the copy of the next round shows its result. An error recorded from the capture
       cycle on counts after the clear, also for a block that took the old TRUNC or GEOM.
   * - Clear while ``clk`` is stopped
     - Acknowledged as usual, and the clear waits. It is taken by the capture of the first round that starts after
       the write. Rounds do not overlap, so this is the first capture after the restart, or the second when a
       round that started before the write still waits for its capture. The bounds of `Stream error clear`_ then
       count from the first ``clk`` edge after the restart, and reads meanwhile return the copy with STALE as
       given under `Status copy`_.
   * - Clear during ``rst_n``
     - No effect beyond the reset, which clears STATUS bit 1, ERR_COUNT and ERR_INFO. A capture during the reset
       gives no clear, so a clear carried by a round whose capture falls in the reset is dropped, and a clear that
       still waits is taken at the first capture after the reset. That capture also delivers ENABLE, and
       ``s_axis_tready`` stays low until the clear has acted, so the clear finds no error to clear.
   * - Clear during ``reg_rst_n``
     - No clear is accepted during the reset. The reset drops a clear that the core has not yet captured, whether
       it still waits or rides a round whose capture has not happened, and a clear already captured stands. If the
       assertion comes shortly before the capture edge that takes a clear, the clear acts either on both STATUS bit 1
       and ERR_COUNT or on neither, never on part of them. If STATUS bit 1 still reads 1 once STALE reads 0 after
       the reset, the host writes the clear again. A clear written after the reset is carried by the first round that
       starts after its acknowledge, within the bounds of `Stream error clear`_.
   * - Register access during ``reg_rst_n``
     - No acknowledge. A request that is held high through the reset is served once the reset ends.
   * - Register access in the first cycle after ``reg_rst_n``
     - Served as usual. RW registers read their reset values, and registers 0x04 to 0x1F read 0 with STATUS
       reading ``0x00000008`` until the first copy after the reset.
   * - Stream word during ``rst_n``, or before the core has its configuration
     - Not accepted, ``s_axis_tready`` is low. It is accepted once a round after the reset has delivered the
       configuration with ENABLE = 1, which after a core reset alone is the first round. STATUS bit 2 shows this one
       round later.
   * - Output back-pressure
     - While ``m_axis_tready`` is low the word on ``m_axis`` is held. Nothing is lost or repeated. The block takes at
       most one more word into a skid register behind the output, which gives it to the output as soon as
       ``m_axis_tready`` is high again, so the output loses no cycle. The engines stop when their output buffers
       fill, and then ``s_axis_tready`` falls as rings and header slots fill. Without back-pressure a word is not
       delayed by the skid register. Under back-pressure the words of different engines can interleave differently
       from release 2.1, while the order within a block is as given under `Ordering`_.

Resets at the ports
===================

Each reset can be applied alone, at any time and for any length. A reset is active from its asynchronous assertion
until the second rising edge of its clock after its release. After power-up, and after a scan test, both resets must be
active together at least once before the block is used, because the crossing's handshake is reset only while both
are (see `Configuration crossing`_).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - Core reset ``rst_n`` alone
     - Register reset ``reg_rst_n`` alone
   * - ``s_axis_tready``
     - Low during the reset and until the first round after it has delivered the configuration with ENABLE = 1. The
       first word accepted after the reset is taken as header word 0, so the front end restarts at a block boundary.
       A word from inside a block is parsed as header word 0, and without the sync pattern it gives a code 1 error
       and a discard up to its ``tlast``.
     - Unchanged until the core receives ENABLE = 0, then low at the next header word 0 until the host sets
       ENABLE again.
   * - ``m_axis_*``
     - ``m_axis_tvalid`` is low during the reset, and a word not yet transferred is lost, the one in the skid
       register included. All blocks in flight are lost. Output resumes with the words of new blocks, and no word of
       a block from before the reset follows the release.
     - Unaffected. Blocks already accepted finish and their words are sent.
   * - ``reg_ack``, ``reg_rdata``
     - The port works throughout and answers every access in two cycles. Registers 0x04 to 0x1F keep a copy taken
       before the reset, with STALE set as given under `Core reset during a round`_, and the first round after the
       reset brings the reset values of the counters. CFG_CURRENT can rise during the reset, and no block is
       accepted before the first round after the reset has delivered the configuration.
     - ``reg_ack`` is low during the reset. From the first cycle after it the port answers as usual, and registers
       0x04 to 0x1F read 0, with STALE set, until the first copy after the reset.
   * - STATUS bit 1, ERR_COUNT, ERR_INFO
     - Cleared in the core, and read as 0 from the first copy after the reset until the next stream error.
     - Unchanged in the core. In version 2 a clear that the core has not yet captured is dropped (see `Where
       requests meet`_).
   * - Configuration
     - Kept in the register file and delivered again by the first round after the reset.
     - Returns to the reset values (ENABLE = 0, TRUNC = 0, GEOM = ``0x3F3F``). The core's first capture after the
       assertion takes ENABLE 0, and the first capture of a round that started after the assertion takes the reset
       values, whole (see `Configuration crossing`_).

With ``test_mode`` at 1 the synchronizers are bypassed, so a reset is active exactly while its pin is low and needs
no edge of its clock. A core reset that is asserted and released while ``clk`` is stopped has the outcome given in
the table. Once ``clk`` runs again, every copy taken after the release has ERR_COUNT, ERR_INFO, BLOCKS_IN, BLOCKS_OUT,
every PERF_DECISIONS and PERF_CYCLES, STATUS bit 1 and the busy bits at 0, until the next stream word is accepted.
