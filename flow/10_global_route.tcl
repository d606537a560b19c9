# Global routing, repair on the global routes, antenna repair

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 9_cts both
file mkdir $::env(LAYOUT_DIR)/reports

set_routing_layers -signal $route_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(LAYOUT_DIR)/reports/10_congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# Setup repair moves late registers, which can leave a scan enable branch far behind (1.2 ns of slew on a merger
# register at sign-off). The timer gives a net behind a constant no slew, so the tree is opened and scan_en's case
# analysis lifted for one more electrical repair, and the constraints are then read again.
foreach inst [scan_enable_tree] {
  $inst setDoNotTouch 0
}
unset_case_analysis [get_ports $scan_enable_port]
repair_design
foreach inst [scan_enable_tree] {
  $inst setDoNotTouch 1
}
read_sdc $::env(LAYOUT_SDC)
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $::env(LAYOUT_DIR)/reports/10_antennas.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
save_stage 10_global_route
