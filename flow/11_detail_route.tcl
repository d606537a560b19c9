# Detailed routing of the repaired global routes

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 10_global_route both
set_thread_count $::env(ROUTE_THREADS)
file mkdir $::env(LAYOUT_DIR)/reports

set_routing_layers -signal $route_layers -clock $signal_layers
detailed_route -output_drc $::env(LAYOUT_DIR)/reports/11_route_drc.rpt -verbose 1

# Repair on extracted parasitics, with a hold margin of its own: hold at the fast corner fell from 0.10 ns on the
# global routes to 0.075 ns at sign-off once the routes were extracted. Setup and slew are timed on sign-off's maximum
# RC and hold on its minimum RC.
repair_on_routes 0 $routed_hold_margin $::env(LAYOUT_MAX_RULES) $::env(LAYOUT_MIN_RULES) \
  $::env(LAYOUT_DIR)/reports/11_route_drc.rpt
check_antennas -report_file $::env(LAYOUT_DIR)/reports/11_antennas.rpt

save_stage 11_detail_route
