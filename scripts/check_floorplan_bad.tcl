# Bad inputs for the floorplan check, made from the placed layout (CHECK_DEF) as BAD_KIND says

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

switch $::env(BAD_KIND) {
  pin_side {
    # s_axis_tdata[0] moved to the west edge
    set die [$block getDieArea]
    set y [expr {double([$die yMin]) / [$block getDbUnitsPerMicron] + 20.0}]
    place_pin -pin_name {s_axis_tdata[0]} -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  }
  spares {
    # One spare gate removed, and another moved onto the west pin approach
    odb::dbInst_destroy [$block findInst ${spare_prefix}engine1_c0_mux2_1]
    set inst [$block findInst ${spare_prefix}west_c1_inv_0]
    $inst setPlacementStatus PLACED
    $inst setLocation [[$block getCoreArea] xMin] [lindex [$inst getLocation] 1]
    $inst setPlacementStatus FIRM

    # A diode put on its cluster's last tie net
    set diode [$block findInst ${spare_prefix}centre_c2_antennanp_0]
    set tie_net [$block findNet ${spare_prefix}centre_c2_tie_6_low]
    $diode setDoNotTouch 0
    $tie_net setDoNotTouch 0
    [$diode findITerm A] connect $tie_net
  }
  default {
    error "no bad input of kind $::env(BAD_KIND)"
  }
}
write_def $::env(BAD_DEF)
