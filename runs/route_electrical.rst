Routing: scan enable slew and port buffers
==========================================

The first routed database (global routes without overflow, 0 router violations) met timing at sign-off but failed
two electrical items. The runs below are ``signoff run signoff/edec.toml --only slack,electrical,clocks`` on
``build/edec/final.def``.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_merger/last_sent$_DFF_PN0_/SCE 1.327 ns (at most 1),
        u_merger/entry[0][3][2]$_DFFE_PN0P_/SCE 1.32 ns (at most 1)
   fail port_buffers: 40 ports meet logic with no buffer or pad between: m_axis_tready, reg_ack, reg_rdata[0], ...

Diagnosis
---------

The scan enable tree is built in the placement stage and then held by dont_touch. Setup repair after the clock tree
moves late registers, and it took ``u_merger/last_sent`` about 1,000 um away from the other seven registers on its
scan enable branch, which a ``sg13g2_buf_1`` drives. Neither repair_design in the routing stage nor the flow's own
reports saw the slew, for two reasons: the tree was dont_touch, and scan_en is under case analysis in both modes,
so the timer gives the nets behind it no slew at all. Sign-off judges the slew regardless.

No stage put a buffer on the ports, so 40 ports met logic directly.

Fix
---

``flow/7_detail_place.tcl`` now runs buffer_ports before its electrical repair (65 input and 101 output buffers). The
scan enable tree is found by one procedure in ``flow/common.tcl``. After the repair on the global routes,
``flow/10_global_route.tcl`` releases the tree, lifts scan_en's case analysis, runs repair_design (375 nets
buffered), holds the tree again and reads the constraints anew.

==================================  ==============  ======================  =====================
figure (sign-off, routed)           first route     ports buffered, tree    case analysis lifted
                                                    released                for the repair
==================================  ==============  ======================  =====================
setup slack, slow                   +0.806 ns       +0.645 ns               +0.695 ns
hold slack, fast                    +0.075 ns       +0.076 ns               +0.074 ns
scan enable pins over 1 ns slew     9 (1.327 ns)    9 (1.187 ns)            0
ports without a buffer              40              0                       0
electrical                          16 of 19        17 of 19                all items pass
==================================  ==============  ======================  =====================

The flow's own final report, one extraction for both corners, read the fast corner's hold 14 ps short on a packer
scan input (``u_packer/out_user[0]/SCD``) where sign-off, with its minimum RC at the fast corner, read +75 ps. The
routed repair in ``flow/11_detail_route.tcl`` keeps a hold margin of 0.05 ns on its own extraction, which agrees with
sign-off's figure.
