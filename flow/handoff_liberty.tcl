# Timing view of one mode at one corner, in a session of its own so that no other corner's delays leak in

source [file join [file dirname [info script]] common.tcl]

set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set name $::env(DESIGN_NAME)
set spef $out/${name}_$::env(HANDOFF_RC_CORNER).spef
file mkdir $out $work

foreach lib $::env(LAYOUT_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_FROM).odb

# The port drivers of the constraints would count into every arc of the view, so set_driving_cell does nothing
# while they are read. A copy of the file without those lines would miss the ones of a file that it sources, as the
# 160 MHz speed grade's constraints source the 140 MHz ones.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
write_sdc $work/${name}_${view}_view.sdc

source $::env(RC_TCL)
set_dont_use $dont_use_cells

# Parasitics
# The 140 MHz functional view's session extracts the corner and writes its SPEF. The sessions of the corner's shift
# and speed grade views read that SPEF, so that every mode is timed on the parasitics that are handed off. The timer
# sees extracted wires only once they are read back as SPEF.
if {[info exists ::env(HANDOFF_RULES)]} {
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $spef
}
read_spef $spef
write_timing_model -library_name ${name}_$view -cell_name $name $out/${name}_$view.lib

# Clock arrival at the registers, for the read-back check
# The model's clock tree paths hold the earliest and latest arrival without the derates, so the extremes are
# reported with the derates unset, after the model is written.
set figures [open $work/${name}_${view}_clocks.txt w]
foreach clock [all_clocks] {
  puts $figures "[get_name $clock] period [format %.5f [get_property $clock period]]"
  puts $figures "[get_name $clock] mean [format %.5f [mean_clock_arrival [get_name $clock]]]"
}
unset_timing_derate
foreach clock [all_clocks] {
  with_output_to_variable report [list report_clock_latency -clock $clock -digits 5]
  set edge ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      continue
    }
    if {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> earliest latest]} {
      puts $figures "[get_name $clock] earliest_$edge $earliest"
      puts $figures "[get_name $clock] latest_$edge $latest"
    }
  }
}
close $figures
