=============
Design review
=============

The architecture was reviewed before design work by working concrete cases through it and recomputing its budgets.
Rows 1 to 9 are the faults found in that review, rows 10 to 14 are further cases found while the design was detailed,
and row 15 came from the first synthesis. Each row gives the failing case, its severity, the fix now in the design and
the testbench run (``+test=`` name) or flow step that covers it.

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
