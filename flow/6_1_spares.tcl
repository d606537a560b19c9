# Spare cells: clusters among the registers of each column and engine tile, inputs tied low, off the scan chains

source [file join [file dirname [info script]] common.tcl]

load_stage 6_scan_stitch
set block [ord::get_db_block]

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [microns [$row getSpacing]]
set row_height [microns [[$row getSite] getHeight]]

# Keep-outs
# Each SRAM with its halo and the rows of its pin registers beyond, the approach to the pins on each edge of the die,
# and the decision-loop regions. Spares in a loop region would have to join it, and its density is set for the
# loop's own cells.
set keepouts {}
set margin [expr {$macro_halo + $spare_clearance}]
foreach entry [sram_list] {
  lassign [box_microns [[lindex $entry 0] getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

set pin_spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        dict lappend pin_spans west [microns [$box yMin]] [microns [$box yMax]]
      } elseif {[$box xMax] == [$die xMax]} {
        dict lappend pin_spans east [microns [$box yMin]] [microns [$box yMax]]
      } elseif {[$box yMax] == [$die yMax]} {
        dict lappend pin_spans north [microns [$box xMin]] [microns [$box xMax]]
      } elseif {[$box yMin] == [$die yMin]} {
        dict lappend pin_spans south [microns [$box xMin]] [microns [$box xMax]]
      }
    }
  }
}
lassign [box_microns $die] die_x0 die_y0 die_x1 die_y1
dict for {edge span} $pin_spans {
  set low [expr {[tcl::mathfunc::min {*}$span] - $spare_clearance}]
  set high [expr {[tcl::mathfunc::max {*}$span] + $spare_clearance}]
  switch $edge {
    west { lappend keepouts [list $die_x0 $low [expr {$core_x0 + $spare_clearance}] $high] }
    east { lappend keepouts [list [expr {$core_x1 - $spare_clearance}] $low $die_x1 $high] }
    north { lappend keepouts [list $low [expr {$core_y1 - $spare_clearance}] $high $die_y1] }
    south { lappend keepouts [list $low $die_y0 $high [expr {$core_y0 + $spare_clearance}]] }
  }
}

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [box_microns $box]
  }
}

# Registers by column and tile, where global placement put them
set tiles [layout_tiles]
set registers [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  foreach tile $tiles {
    if {$x >= [lindex $tile 1] && $x < [lindex $tile 2]} {
      dict lappend registers [lindex $tile 0] [list $x [expr {($y0 + $y1) / 2}]]
      break
    }
  }
}

proc nearest {point centres} {
  lassign $point x y
  set best 0
  set best_distance Inf
  set index 0
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Cluster centres by k-means of the registers' locations. The first centres stand in the middle of equal shares of
# the registers, taken along their wider spread.
proc register_centres {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set part 0} {$part < $count} {incr part} {
    lappend centres [lindex $sorted [expr {int(($part + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 100} {incr round} {
    for {set part 0} {$part < $count} {incr part} {
      set sum_x($part) 0.0
      set sum_y($part) 0.0
      set members($part) 0
    }
    foreach point $points {
      set part [nearest $point $centres]
      set sum_x($part) [expr {$sum_x($part) + [lindex $point 0]}]
      set sum_y($part) [expr {$sum_y($part) + [lindex $point 1]}]
      incr members($part)
    }
    set next {}
    for {set part 0} {$part < $count} {incr part} {
      if {$members($part) == 0} {
        lappend next [lindex $centres $part]
      } else {
        lappend next [list [expr {$sum_x($part) / $members($part)}] [expr {$sum_y($part) / $members($part)}]]
      }
    }
    if {$next eq $centres} {
      break
    }
    set centres $next
  }
  return $centres
}

# Moves a centre out of every keep-out grown by the cluster's radius, by the shortest way that stays in bounds
proc clear_centre {centre bounds} {
  lassign $centre x y
  lassign $bounds bound_x0 bound_y0 bound_x1 bound_y1
  set x [expr {min(max($x, $bound_x0), $bound_x1)}]
  set y [expr {min(max($y, $bound_y0), $bound_y1)}]
  set radius $::spare_cluster_radius
  for {set step 0} {$step < 20} {incr step} {
    set inside {}
    foreach keepout $::keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$x > $x0 - $radius && $x < $x1 + $radius && $y > $y0 - $radius && $y < $y1 + $radius} {
        set inside $keepout
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    set exits {}
    foreach {exit_x exit_y} [list [expr {$x0 - $radius}] $y [expr {$x1 + $radius}] $y \
                                  $x [expr {$y0 - $radius}] $x [expr {$y1 + $radius}]] {
      if {$exit_x >= $bound_x0 && $exit_x <= $bound_x1 && $exit_y >= $bound_y0 && $exit_y <= $bound_y1} {
        lappend exits [list [expr {abs($exit_x - $x) + abs($exit_y - $y)}] $exit_x $exit_y]
      }
    }
    if {[llength $exits] == 0} {
      break
    }
    lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
  }
  error [format "spares: no room for a cluster near %.1f %.1f" {*}$centre]
}

set centres {}
foreach tile $tiles {
  lassign $tile name x0 x1
  set kind [expr {[string match engine* $name] ? "engine" : $name}]
  set count [dict get $spare_clusters $kind]
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] < $count} {
    error "spares: $name holds too few registers for $count clusters"
  }
  set bounds [list [expr {$x0 + $spare_cluster_radius}] [expr {$core_y0 + $spare_cluster_radius}] \
    [expr {$x1 - $spare_cluster_radius}] [expr {$core_y1 - $spare_cluster_radius}]]
  set index 0
  foreach centre [register_centres [dict get $registers $name] $count] {
    lappend centres [list $name $index {*}[clear_centre $centre $bounds]]
    incr index
  }
}

# Clusters may not overlap.
foreach first $centres {
  foreach second $centres {
    lassign $first name index x y
    lassign $second other other_index other_x other_y
    if {$first ne $second && hypot($other_x - $x, $other_y - $y) < 2 * $spare_cluster_radius} {
      error [format "spares: clusters %s %d and %s %d stand %.1f um apart" $name $index $other $other_index \
        [expr {hypot($other_x - $x, $other_y - $y)}]]
    }
  }
}

# Cells of one cluster, each tie cell ahead of the spares that it serves
proc spare_kind {master} {
  regsub {^sg13g2_} $master {} kind
  regsub {_1$} $kind {} kind
  return [string map {_ {}} $kind]
}

proc make_cluster {prefix} {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster $::spare_tie]
  set cells {}
  set tie_net NULL
  set tie_pins 0
  set ties 0
  foreach {master_name count} $::spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: master $master_name is not in the LEF"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_[spare_kind $master_name]_$index]
      # The diode's pin stays open for the change that needs it
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend cells $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {$tie_net eq "NULL" || $tie_pins == $::max_port_fanout} {
          set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
          set tie_net [odb::dbNet_create $block ${prefix}_tie_${ties}_low]
          [$tie findITerm L_LO] connect $tie_net
          lappend cells $tie
          set tie_pins 0
          incr ties
        }
        $iterm connect $tie_net
        incr tie_pins
      }
      lappend cells $inst
    }
  }
  return $cells
}

# Rows of the cluster at the fill of the surrounding logic, centred on the cluster's centre, from the south up
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

proc place_cluster {cells x y} {
  set fill $::spare_fill
  set width 0.0
  foreach inst $cells {
    set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
  }
  set rows [expr {max(1, round(sqrt($width * $::row_height / $fill) / $::row_height))}]
  set length [expr {$width / $rows / $fill}]
  set lines {}
  set line {}
  set used 0.0
  foreach inst $cells {
    set pitch [expr {[microns [[$inst getMaster] getWidth]] / $fill}]
    if {[llength $line] > 0 && $used + $pitch > $length} {
      lappend lines [list $used $line]
      set line {}
      set used 0.0
    }
    lappend line $inst
    set used [expr {$used + $pitch}]
  }
  lappend lines [list $used $line]
  set row_y [expr {$::core_y0 + round(($y - [llength $lines] * $::row_height / 2 - $::core_y0) / $::row_height) * $::row_height}]
  foreach entry $lines {
    lassign $entry used line
    set cursor [expr {$x - $used / 2}]
    set orient [dict get $::row_orients [dbu $row_y]]
    foreach inst $line {
      set site_x [expr {$::core_x0 + round(($cursor - $::core_x0) / $::site_width) * $::site_width}]
      $inst setOrient $orient
      $inst setLocation [dbu $site_x] [dbu $row_y]
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [microns [[$inst getMaster] getWidth]] / $fill}]
    }
    set row_y [expr {$row_y + $::row_height}]
  }
}

# Clusters
# Only a connection made before dont_touch is set holds. The flip-flops take dont_touch too: a flip-flop with
# dont_touch on a clock net stops the clock tree builder, but these are clocked from a tie cell, and the builder
# passes them by.
set listing [open $::env(LAYOUT_DIR)/spares.txt w]
set total 0
foreach centre $centres {
  lassign $centre name index x y
  set prefix ${spare_prefix}${name}_c$index
  set cells [make_cluster $prefix]
  place_cluster $cells $x $y
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq $spare_tie} {
      [[$inst findITerm L_LO] getNet] setDoNotTouch 1
    }
    $inst setDoNotTouch 1
  }
  incr total [llength $cells]
  puts $listing [format "%s %.2f %.2f %d" $prefix $x $y [llength $cells]]
  puts [format "spares: %s at %.1f %.1f, %d cells" $prefix $x $y [llength $cells]]
}
close $listing

# Reach: the largest distance, along x and y, from a register to the nearest cluster
set reach 0.0
dict for {name points} $registers {
  foreach point $points {
    lassign $point x y
    set closest Inf
    foreach centre $centres {
      set closest [expr {min($closest, abs([lindex $centre 2] - $x) + abs([lindex $centre 3] - $y))}]
    }
    set reach [expr {max($reach, $closest)}]
  }
}
puts [format "spares: %d clusters, %d cells, every register within %.0f um of a cluster" [llength $centres] $total $reach]

report_design_area
save_stage 6_1_spares
