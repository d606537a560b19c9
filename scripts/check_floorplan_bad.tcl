# Bad input for the floorplan check: the placed layout (CHECK_DEF) with s_axis_tdata[0] moved to the west edge

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)

set die [[ord::get_db_block] getDieArea]
set y [expr {double([$die yMin]) / [[ord::get_db_block] getDbUnitsPerMicron] + 20.0}]
place_pin -pin_name {s_axis_tdata[0]} -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
write_def $::env(BAD_DEF)
