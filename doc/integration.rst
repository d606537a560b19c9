=================================
Zebrafinch-EDEC integration notes
=================================

Zebrafinch-EDEC is delivered as a flat hard block with three decode engines, a 4:1 strip. It is placed between the stream front end to the
north and the inverse wavelet transform to the south, with its long edges facing them. Its function and ports are
described in the specification and the interface specification. These notes give what the chip needs in order to place,
connect, constrain and test it. The measured outline of the signed-off layout is a core of 3,061.44 x
767.34 um inside a die of 3,081.60 x 790.02 um (``runs/runs.rst``), and the LEF view is the reference for exact
positions.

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

From west to east the strip holds the west column, engines 0 and 1, the centre column and engine 2, so the stream and
output pins lie east of the middle of the strip. With four engines the centre column would also follow engine 1, and
with five engine 2. The north and south pins are placed on the vertical signal layer Metal4 and the west pins on the
horizontal layer Metal3. The block uses Metal1 to Metal5 for signals. Over each SRAM, Metal1 to Metal4 are blocked
inside the block, and the chip should not route on Metal1 to Metal5 across the block.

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

The budget holds in both directions, for inputs as an input delay and for outputs as an output delay, with a minimum of
0 ns for hold. All outputs come from flip-flops, and every stream, output and register port input reaches a flip-flop
through at most a few gates, so the chip sees no combinational path through the block. The block's clock insertion delay
is part of its Liberty views, and the chip must balance it against its neighbours' clocks.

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

``make handoff`` builds the views below from the signed-off routed database and collects them under
``build/handoff/``. ``make handoff-eco`` builds the same views from the kit-update ECO database, timed with the
updated kit (Liberty without the banned cells, +12% wire capacitance on Metal1 to Metal5), under
``build/handoff_eco/``. A chip on the updated kit takes the second set. The timing views and the SPEF use the nominal
extraction rules at every corner, so the slow view is slightly optimistic against sign-off, which takes the maximum
RC at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - File
     - Content
   * - GDS
     - ``edec_top.gds``
     - Routed layout merged with the cells and SRAMs
   * - LEF
     - ``edec_top.lef``
     - Abstract with pins and blockages
   * - Liberty
     - ``edec_top_slow.lib``, ``edec_top_typ.lib``, ``edec_top_fast.lib``
     - Timing model at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - Netlist
     - ``edec_top.v``
     - Routed netlist, with the scan chains stitched
   * - SPEF
     - ``edec_top.spef``
     - Parasitics of the routed design
   * - SDC
     - ``edec_top.sdc``
     - Functional-mode constraints of the block

Scan
====

Each flip-flop is on one of eight scan chains, which are stitched after placement. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``reg_clk``, and no chain mixes clocks. ``scan_in[i]`` and ``scan_out[i]`` belong to chain i.
``scan_en`` = 1 selects shift in all scan flip-flops and opens all clock gates through their test enable, and
``test_mode`` = 1 bypasses the reset synchronizers. The block's constraints cover the functional and the shift mode
only. In the signed-off layout chains 0 to 6 hold 1,217 or 1,218 flip-flops each and chain 7 holds
389 (the stitching report ``build/edec/scan_chains.txt``).
