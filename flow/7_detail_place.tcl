# Reset trunk, electrical repair after stitching (scan_en tree, long scan wires), legal placement and fixed spares

source [file join [file dirname [info script]] common.tcl]

load_stage 6_1_spares
set block [ord::get_db_block]

# Reset distribution
# Each synchronizer's clears run east over a trunk of placed buffers on the strip's axis, with a tap for every column
# that holds clears, and below each tap over leaf buffers clustered by location. It is built ahead of the electrical
# repair and held by dont_touch. Left to the repairs, the clears of engine 2 sat behind up to 47 buffers and missed
# the shift mode's bound on asynchronous inputs.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set axis_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set columns [list [list west [expr {$core_x0 + $west_column_share * ([microns [$core xMax]] - $core_x0) / 2}]]]
foreach entry [sram_list] {
  lassign $entry inst engine role
  if {$role eq "ring"} {
    set box [$inst getBBox]
    lappend columns [list engine_$engine [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  }
}
lassign [centre_span] span_x0 span_x1
lappend columns [list centre [expr {($span_x0 + $span_x1) / 2}]]
set columns [lsort -real -index 1 $columns]

set reset_cells {}

# New buffers join the decision-loop region that they land in, or the legalizer moves them out of its rows.
proc reset_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm X] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::reset_cells $inst
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]} {
        $region addInst $inst
        return $inst
      }
    }
  }
  return $inst
}

proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Halves a group of {x y iterm} across its wider spread until no group holds more than the fanout limit
proc clusters {points} {
  if {[llength $points] <= $::max_port_fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -real -index $wide $points]
  set half [expr {[llength $points] / 2}]
  return [concat [clusters [lrange $points 0 $half-1]] [clusters [lrange $points $half end]]]
}

foreach port $reset_ports {
  set bypass [lindex [reset_synchronizer $port] 0]
  set root [[$bypass findITerm X] getNet]

  # The clears as synthesis buffered them; its buffers go.
  set clears {}
  set pending [list $root]
  set removed 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "RESET_B" && [is_scan_flop [$inst getMaster]]} {
        lappend clears $iterm
      } elseif {[string match sg13g2_or2_* $master] && [$inst getName] eq "u_cfg_sync/u_crossing_reset"} {
        # The crossing's handshake reset, applied while both resets are, hangs on both trees like a clear.
        lappend clears $iterm
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend pending [[$inst findITerm X] getNet]
        incr removed
      } else {
        error "reset: [$inst getName] ($master) on the clears of $port is neither a buffer nor a clear"
      }
    }
    if {$net ne $root} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $clears {
    $iterm disconnect
  }

  # Clears to the column nearest along the strip
  set loads [dict create]
  foreach iterm $clears {
    lassign [centre_of $iterm] x y
    set column [lindex [lsort -real -index 1 [lmap entry $columns {
      list [lindex $entry 0] [expr {abs([lindex $entry 1] - $x)}]
    }]] 0 0]
    dict lappend loads $column [list $x $y $iterm]
  }

  # Trunk from the bypass: a buffer beside it, then one at each tap along the axis, with repeaters between taps that
  # lie further apart than the spacing
  lassign [centre_of [$bypass findITerm X]] x y
  set name ${port}_reset
  set trunk [reset_buffer $reset_trunk_buffer ${name}_trunk_0 [expr {$x + 5.0}] $y]
  [$trunk findITerm A] connect $root
  set net [[$trunk findITerm X] getNet]
  set cells 1
  set taps [lmap entry $columns {if {![dict exists $loads [lindex $entry 0]]} continue; set entry}]
  foreach tap $taps {
    lassign $tap column tap_x
    set gap [expr {$tap_x - $x}]
    set repeaters [expr {max(0, int(ceil($gap / $reset_repeater_spacing)) - 1)}]
    for {set i 1} {$i <= $repeaters} {incr i} {
      set repeater_x [expr {$x + $gap * $i / ($repeaters + 1)}]
      set inst [reset_buffer $reset_trunk_buffer ${name}_trunk_$cells $repeater_x $axis_y]
      [$inst findITerm A] connect $net
      set net [[$inst findITerm X] getNet]
      incr cells
    }
    set tap_inst [reset_buffer $reset_trunk_buffer ${name}_tap_$column $tap_x $axis_y]
    [$tap_inst findITerm A] connect $net
    if {$tap ne [lindex $taps end]} {
      set inst [reset_buffer $reset_trunk_buffer ${name}_trunk_$cells [expr {$tap_x + 5.0}] $axis_y]
      [$inst findITerm A] connect $net
      set net [[$inst findITerm X] getNet]
      incr cells
    }
    set x $tap_x

    # Leaf buffers, level by level up to the tap
    set points [dict get $loads $column]
    set levels 0
    set leaves 0
    while {[llength $points] > $max_port_fanout} {
      set master [expr {$levels == 0 ? $reset_leaf_buffer : $reset_branch_buffer}]
      set next {}
      foreach group [clusters $points] {
        set leaf_x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
        set leaf_y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
        set inst [reset_buffer $master ${name}_leaf_${column}_$leaves $leaf_x $leaf_y]
        foreach point $group {
          [lindex $point 2] connect [[$inst findITerm X] getNet]
        }
        lappend next [list $leaf_x $leaf_y [$inst findITerm A]]
        incr leaves
      }
      set points $next
      incr levels
    }
    foreach point $points {
      [lindex $point 2] connect [[$tap_inst findITerm X] getNet]
    }
    puts [format "place: %s clears, tap %s at %.0f um: %d clears, %d leaf buffers in %d levels" $port $column \
      $tap_x [llength [dict get $loads $column]] $leaves $levels]
  }
  puts "place: $port clears, $removed buffers of synthesis removed, trunk of $cells buffers and [llength $taps] taps"
  $root setDoNotTouch 1
}

# Only a connection made before dont_touch is set holds.
foreach inst $reset_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Every port that switches gets a buffer of its own.
buffer_ports
estimate_parasitics -placement
repair_design

# The scan enable tree is built once; later repair leaves it alone.
set tree [scan_enable_tree]
foreach inst $tree {
  $inst setDoNotTouch 1
}
puts "scan: scan_en tree of [llength $tree] buffers"

repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Spares stay where legalization put them
set spares 0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "place: $spares spare cells fixed"

improve_placement
check_placement -verbose

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: supply pin [[$iterm getMTerm] getName] of [$inst getName] is unconnected"
    }
  }
}

report_design_area
save_stage 7_detail_place
write_verilog $::env(LAYOUT_DIR)/7_detail_place.v
