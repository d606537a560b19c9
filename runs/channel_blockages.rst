Channel blockages
=================

Up to release 1.0 the floorplan put soft blockages over the channels beside the SRAMs, 15.8% of the core, and the
specification gave no reason for them. To find one, the release 1.0 netlist (48,817 cells) was placed and globally
routed twice with the layout flow of commit 0988af5, once with the blockages and once without
(``channel_blockages`` 1 and 0 in ``flow/settings.tcl``), all other settings equal. Slack is the flow's own at the
slow corner on placement estimates with ideal clocks.

=============================================  ===================  ===================
figure                                         with blockages       without
=============================================  ===================  ===================
cells in the channels                          70 (0.4% full)       6,114 (30% full)
decision loop slack at placement               +1.241 ns            +1.280 ns
worst slack at placement                       +1.074 ns            +1.106 ns
wire length, all nets (placement estimate)     2.582 m              2.574 m
wire length, decision loop nets                449,887 um           449,135 um
global route overflow                          0                    0
routing use, fullest spot                      20.83%, 81%          20.83%, 81%
overflow in the incremental repair             none                 56 tracks, rerouted
setup after the global-route repair            +0.675 ns            +0.488 ns
=============================================  ===================  ===================

Neither routing demand nor the loop's wire length needs the blockages. The one difference is setup after the
global-route repair, from one run each without any spread of seeds, so it cannot be told from noise. The floorplan of
the reworked netlist therefore leaves the channels open to cells. The figures come from runs outside the committed
flow's defaults, whose databases were not kept.
