=================================
Zebrafinch-EDEC integration notes
=================================

Zebrafinch-EDEC is delivered as a flat hard block, a strip with a core of about 2,840 x 710 um for four engines and an
outline about 10 um larger on each side. It is placed between the stream front end to the north and the inverse
wavelet transform to the south, with its long edges facing them. Its function and ports are described in the
specification and the interface specification. These notes give what the chip needs in order to place, connect,
constrain and test it. Sizes are planned estimates until the block's layout has been built, and the LEF view is the
reference for exact positions.

Pins and edges
==============

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Pins
     - Placement
   * - north
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - Within the centre column's span, between the SRAMs that flank it
   * - south
     - ``m_axis_tdata[31:0]``, ``m_axis_tuser[24:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - Within the centre column's span, between the SRAMs that flank it
   * - west
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - ``clk`` near mid-height, the others along the edge
   * - east
     - none
     -

The centre column sits after engine 1 with three or four engines and after engine 2 with five, so it is not at the
middle of the strip for all engine counts. The north and south pins are placed on the vertical signal layer
Metal4 and the west pins on the horizontal layer Metal3. The block uses Metal1 to Metal5 for signals. Over each SRAM,
Metal1 to Metal4 are blocked inside the block, and the chip should not route on Metal1 to Metal5 across the block.

Clocks
======

``clk`` is the core clock, 7.14 ns (140 MHz) in functional mode. ``reg_clk`` is the register port clock, 40 ns
(25 MHz). The two are asynchronous, and the block needs no phase or frequency relation between them. ``reg_clk`` may
come from any source, including a divider of ``clk``, and is still treated as asynchronous. In scan shift mode both
clocks run at 40 ns. The stream and output ports are timed on ``clk`` at the block's pin, and the register port on
``reg_clk`` at the block's pin. Both clocks enter on the west edge.

Resets
======

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low. Each is asserted asynchronously and released
through a two-stage synchronizer inside the block, so the chip may release them at any time relative to the clocks.
Each reset must be low for at least two cycles of its clock, must be free of glitches, and can be applied alone.

* After a core reset the block fetches the configuration from its register file by itself. Software does not need to
  write it again, and the stream is accepted once STATUS bit 2 reads 1.
* After a register reset the configuration returns to its reset values, with ENABLE = 0. Software must write GEOM,
  TRUNC and CTRL again before new blocks are accepted. Blocks already accepted finish.

A bring-up sequence is to release both resets, write GEOM, TRUNC and then CTRL with ENABLE = 1, wait until STATUS
bits 0 and 2 both read 1, and then start the stream.

In shift mode (``test_mode`` = 1) the reset synchronizers are bypassed, and ``rst_n`` and ``reg_rst_n`` drive the
flip-flops' asynchronous resets directly, so they must be held high while the chains shift.

Port timing budgets
===================

A budget is the external delay at the block's pin, relative to the edge of the port's clock at the block's clock pin.
The chip's side of each interface must fit within it, and the block uses the rest of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 22 22

   * - Ports
     - Clock
     - Budget
     - Driver assumed
     - Load assumed
   * - ``s_axis_*``
     - ``clk``
     - 2.9 ns
     - ``sg13g2_buf_2``
     - 10 fF
   * - ``m_axis_*``
     - ``clk``
     - 3.2 ns
     - ``sg13g2_buf_2``
     - 10 fF
   * - ``reg_*``
     - ``reg_clk``
     - 18 ns
     - ``sg13g2_buf_2``
     - 20 fF
   * - ``scan_in``, ``scan_out``
     - chain clock, shift mode
     - 18 ns
     - ``sg13g2_buf_2``
     - 20 fF
   * - ``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode``
     - none
     - asynchronous or static
     - ``sg13g2_buf_2``
     - 10 fF

The budget holds in both directions, for inputs as an input delay and for outputs as an output delay, with a minimum
of 0 ns for hold. All outputs come from flip-flops and all data inputs go to registers first, so the chip
sees no combinational path through the block. The block's clock insertion delay is part of its Liberty view, which is
not built yet, and the chip must balance it against its neighbours' clocks.

What the parent must constrain
==============================

* ``clk`` and ``reg_clk`` as asynchronous clock groups.
* ``rst_n`` and ``reg_rst_n`` as asynchronous inputs. Their release is synchronized inside the block, and the chip
  only has to deliver a clean level.
* ``scan_en`` and ``test_mode`` as static in functional mode, both at 0.
* In shift mode, both clocks at 40 ns, ``scan_en`` and ``test_mode`` at 1, and the scan ports on the clock of their
  chain.

The block's constraints are kept in ``constraints/``, one SDC per mode (``func`` and ``shift``), arranged by clock
and interface.

Power
=====

The block's supply pins are TopMetal1 vertical stripes carrying VDD and VSS. TopMetal2 is left free for the chip,
which connects its grid to the stripes. Inside the block, Metal1 followpins and, over the SRAMs, Metal5 horizontal
straps complete the grid, and the SRAMs' supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are tied to VDD and VSS.

The block's static IR drop is limited to 3% of the supply on each rail, measured from its TopMetal1 pins to the cells.
The drop in the chip's grid up to those pins adds to it, so the chip must keep its share such that the sum meets
the chip's limit.

Hand-off views
==============

The views below are the planned hand-off set, built by ``make`` from the latest signed-off level (the kit-update ECO
level once it exists) and collected under ``build/handoff/``. None is built yet.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - File
     - Status
   * - GDS
     - ``edec_top.gds``
     - not built yet
   * - LEF
     - ``edec_top.lef``
     - not built yet
   * - Liberty
     - ``edec_top_<corner>.lib`` for slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - not built yet
   * - Netlist
     - ``edec_top.v``, with the scan chains stitched
     - not built yet
   * - SPEF
     - ``edec_top_<corner>.spef``
     - not built yet
   * - SDC
     - ``edec_top_func.sdc``, ``edec_top_shift.sdc``
     - not built yet

Scan
====

Each flip-flop is on one of eight scan chains, which are stitched after placement. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``reg_clk``, and no chain mixes clocks. ``scan_in[i]`` and ``scan_out[i]`` belong to chain i.
``scan_en`` = 1 selects shift in all scan flip-flops and opens all clock gates through their test enable, and
``test_mode`` = 1 bypasses the reset synchronizers. The block's constraints cover the functional and the shift mode
only. The chain lengths are known once the chains have been stitched.
