# Fill, supply connections and the final database, then timing on extracted parasitics at both corners

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 12_shift_repair both
set block [ord::get_db_block]

# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "finish: supply pin [[$iterm getMTerm] getName] of [$inst getName] is unconnected"
    }
  }
}

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $::env(LAYOUT_DIR)/final.v

# Timing on extracted parasitics with sign-off's RC corners: the maximum RC at slow and the minimum RC at fast.
# Extraction reaches the timer only through a SPEF. Read straight after extract_parasitics, hold had read -0.001 ns
# against sign-off's +0.067 ns.
set_thread_count $::env(ROUTE_THREADS)
foreach {corner rules} [list slow $::env(LAYOUT_MAX_RULES) fast $::env(LAYOUT_MIN_RULES)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(LAYOUT_DIR)/final_$corner.spef
  read_spef -corner $corner $::env(LAYOUT_DIR)/final_$corner.spef
}
set report $::env(LAYOUT_DIR)/reports/13_final_timing.rpt
file delete $report
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 >> $report
  report_clock_skew -corner $corner -digits 3 >> $report
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
