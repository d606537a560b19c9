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
    set inst [lindex [lsort [lmap inst [$block getInsts] {
      if {![string match ${spare_prefix}west_*_inv_0 [$inst getName]]} continue
      $inst getName
    }]] end]
    set inst [$block findInst $inst]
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
  status_reach {
    # The count bit that took a spare 310 um away in release 2.1, moved to the core point farthest from every spare
    # AND gate outside the SRAM halos
    set register ""
    set ands {}
    foreach inst [$block getInsts] {
      if {[string match {u_distributor/error_count\[14\]*} [string map {\\ {}} [$inst getName]]]} {
        set register $inst
      }
      if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_and2_1"} {
        set box [$inst getBBox]
        lappend ands [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$register eq "" || [llength $ands] == 0} {
      error "bad input: no error_count\[14\] register or no spare and2 cell"
    }
    set units [$block getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $units)}]
    set srams [lmap inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      $inst getBBox
    }]
    set core [$block getCoreArea]
    set step [expr {10 * $units}]
    set farthest -1
    for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
      for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
        set free 1
        foreach box $srams {
          if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            set free 0
          }
        }
        if {!$free} {
          continue
        }
        set nearest Inf
        foreach point $ands {
          set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
        }
        if {$nearest > $farthest} {
          set farthest $nearest
          set spot [list $x $y]
        }
      }
    }
    $register setPlacementStatus PLACED
    $register setLocation {*}$spot
    puts [format "bad input: [$register getName] moved to %.1f %.1f, %.0f um from the nearest spare and2" \
      [expr {double([lindex $spot 0]) / $units}] [expr {double([lindex $spot 1]) / $units}] \
      [expr {double($farthest) / $units}]]
  }
  default {
    error "no bad input of kind $::env(BAD_KIND)"
  }
}
write_def $::env(BAD_DEF)
