Scan chains: ends on flip-flops known after reset
=================================================

On the signed-off layout of commit 0b03b3a, a four-state simulation of the routed netlist in functional mode
(``scan_en`` and ``test_mode`` at 0) left ``scan_out`` at ``0x0xx0x0`` after reset: bits 1, 3, 4 and 6 stayed
unknown. A chip-level check for unknown outputs after reset would flag them. Chains 1, 3 and 6 ended on SRAM input
registers, whose clear is tied high because the RTL gives them no reset. Chain 4 ended on a register of the engine's
output pipeline that has a reset but takes, one cycle after release, a plain copy of unreset data.

Fix
---

``flow/6_scan_stitch.tcl`` now marks the flip-flops that are known after reset, by query: the clear must come from
the reset tree (a port or a logic cell, not a tie cell), and D must not be a plain copy, through buffers and
inverters, of SRAM read data or of a flip-flop that is itself unknown. Of 8,911 flip-flops, 3,630 have a reset and
3,572 of these are known after reset. When the serpentine of a chain would end on another flip-flop, or on a
synchronizer's first stage, the unit whose move to the end adds the least wire, the port wires included, goes there.
No cell is added.

.. code-block:: text

   scan: chain 1 ends on g_engine[0].u_engine/u_ctx_table/write_context[0] instead of ...u_bitmap_sram.pin_wdata[8], 415.2 um more wire
   scan: chain 3 ends on g_engine[1].u_engine/u_ctx_table/current[16] instead of ...u_bitmap_sram.pin_wdata[12], 474.5 um more wire
   scan: chain 4 ends on u_merger/out_credit[0] instead of g_engine[0].g_output_hop[0].u_stage.q[7], 0.0 um more wire
   scan: chain 6 ends on g_engine[2].u_engine/u_ctxsel/at_sig[2] instead of ...u_bitmap_sram.pin_addr[2], 196.4 um more wire

The four-state check now runs on the layout's netlist too (``make xcheck-layout``, in ``make signoff`` on the final
netlist and in CI on the placed one). ``make xcheck-layout-fails`` moves the output buffer of ``scan_out[1]`` onto
an SRAM read-data register in a copy of the netlist and requires the check to report that bit unknown.

===========================================  ==================  ==================
figure                                       old chain order     new chain order
===========================================  ==================  ==================
four-state check, routed netlist             FAIL, 4 bits X      PASS, 2,408 checks
routed wire length (router's log)            2,811,490 um        2,804,088 um
chain wiring between cell centres            207,341 um          208,830 um
setup, slow, flow's own extraction           +1.127 ns           +1.238 ns
hold, fast, flow's own extraction            +0.005 ns           -0.001 ns
===========================================  ==================  ==================

The planned extra wire is 1.1 mm, about 0.5% of the chain wiring, and the whole design's routed wire came out
shorter, since the repairs after stitching do not repeat exactly. Every link that the new order made meets hold at
fast with at least 0.132 ns. The flow's own hold figure at fast, -0.001 ns, lies on a link of chain 5 whose order did
not change, and the old layout's worst hold paths were links of the same kind at +0.005 ns. A variant that reversed
the chain's tail instead of moving one unit planned almost the same wire and read +0.012 ns there, so we take the
difference for the repairs' run-to-run spread. The flow reads hold at fast on nominal extraction. Sign-off, on minimum
RC, read +0.067 ns of hold at fast on the new layout (``make signoff`` on a clean checkout of commit 5e1dd8c, which
also holds the shift repair of ``runs/shift_reset.rst``), against +0.088 ns on the old one. Its worst hold path runs
from ``scan_in[0]`` into chain 0, whose order did not change.
