# Timing view of a finished layout at one corner, in a session of its own so that no other corner's delays leak in

source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
file mkdir $out

foreach lib $::env(LAYOUT_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_FROM).odb

# The port drivers of the constraints would count into every arc of the view, so a copy without them is read.
set channel [open $::env(LAYOUT_SDC)]
set lines [split [read $channel] \n]
close $channel
set constraints $out/${name}_${corner}_view.sdc
set channel [open $constraints w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel

set ::clock_tree_built 1
read_sdc $constraints
source $::env(RC_TCL)
set_dont_use $dont_use_cells
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The timer sees the extracted wires only once they are read back as SPEF.
write_spef $out/${name}_${corner}_view.spef
read_spef $out/${name}_${corner}_view.spef
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
