# Repair of the shift mode's paths on the routed database

source [file join [file dirname [info script]] common.tcl]

# The other stages time the functional mode only. In shift mode test_mode takes rst_n and reg_rst_n around the
# synchronizers straight to the clears, and those paths must reach every clear within the bound on asynchronous
# inputs, across the whole strip. The margin covers sign-off's maximum RC at slow and the kit update's wire
# capacitance, which this nominal extraction does not see.
set ::clock_tree_built 1
read_corners
read_db $::env(LAYOUT_DIR)/11_detail_route.odb
read_sdc $::env(SHIFT_SDC)
source $::env(RC_TCL)
set_dont_use $dont_use_cells
set_thread_count $::env(ROUTE_THREADS)

repair_on_routes $shift_setup_margin 0 $::env(LAYOUT_MAX_RULES) $::env(LAYOUT_MIN_RULES) \
  $::env(LAYOUT_DIR)/reports/12_shift_repair_drc.rpt
check_antennas -report_file $::env(LAYOUT_DIR)/reports/12_antennas.rpt

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
save_stage 12_shift_repair
