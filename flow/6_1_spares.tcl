# Spare cells: clusters among the registers of each column and engine tile and among the status registers, inputs tied
# low, off the scan chains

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

# Registers by column and tile, where global placement put them, and the status registers among them
set tiles [layout_tiles]
set registers [dict create]
set status_registers {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach tile $tiles {
    if {$x >= [lindex $tile 1] && $x < [lindex $tile 2]} {
      dict lappend registers [lindex $tile 0] [list $x $y]
      break
    }
  }
  foreach pattern $spare_status_registers {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend status_registers [list $x $y [$inst getName]]
      break
    }
  }
}
if {[llength $status_registers] == 0} {
  error "spares: no register matches $spare_status_registers"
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

# Cluster centres by k-means of the registers' locations, beside fixed centres that take their share of the
# registers but stay where they are. The first free centres stand in the middle of equal shares of the registers,
# taken along their wider spread.
proc register_centres {points count fixed} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set part 0} {$part < $count} {incr part} {
    lappend centres [lindex $sorted [expr {int(($part + 0.5) * [llength $sorted] / $count)}]]
  }
  set first [llength $fixed]
  for {set round 0} {$round < 100} {incr round} {
    for {set part 0} {$part < $count} {incr part} {
      set sum_x($part) 0.0
      set sum_y($part) 0.0
      set members($part) 0
    }
    foreach point $points {
      set part [expr {[nearest $point [concat $fixed $centres]] - $first}]
      if {$part < 0} {
        continue
      }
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

# Moves a centre out of every keep-out grown by the cluster's radius, by the shortest way that stays in bounds. A
# cluster placed before keeps a square of its radius and the spacing margin out, so no two clusters overlap. Where
# that way leads back into a keep-out that it has left, as between an SRAM halo and a cluster beside it, the centre
# goes to the nearest free point of a grid of spare_status_step in bounds instead.
proc blocking_keepout {x y} {
  set radius $::spare_cluster_radius
  foreach keepout [concat $::keepouts $::cluster_keepouts] {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 - $radius && $x < $x1 + $radius && $y > $y0 - $radius && $y < $y1 + $radius} {
      return $keepout
    }
  }
  return ""
}

proc clear_centre {centre bounds} {
  lassign $centre x y
  lassign $bounds bound_x0 bound_y0 bound_x1 bound_y1
  set x [expr {min(max($x, $bound_x0), $bound_x1)}]
  set y [expr {min(max($y, $bound_y0), $bound_y1)}]
  set radius $::spare_cluster_radius
  set left {}
  while 1 {
    set inside [blocking_keepout $x $y]
    if {$inside eq ""} {
      return [list $x $y]
    }
    if {$inside in $left} {
      break
    }
    lappend left $inside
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

  lassign $centre centre_x centre_y
  set nearest ""
  set nearest_distance Inf
  for {set grid_x $bound_x0} {$grid_x <= $bound_x1} {set grid_x [expr {$grid_x + $::spare_status_step}]} {
    for {set grid_y $bound_y0} {$grid_y <= $bound_y1} {set grid_y [expr {$grid_y + $::spare_status_step}]} {
      set distance [expr {abs($grid_x - $centre_x) + abs($grid_y - $centre_y)}]
      if {$distance < $nearest_distance && [blocking_keepout $grid_x $grid_y] eq ""} {
        set nearest [list $grid_x $grid_y]
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq ""} {
    error [format "spares: no room for a cluster near %.1f %.1f" {*}$centre]
  }
  return $nearest
}

# Masters of one cluster in layout order, each tie cell ahead of the spares that it serves
proc spare_kind {master} {
  regsub {^sg13g2_} $master {} kind
  regsub {_1$} $kind {} kind
  return [string map {_ {}} $kind]
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc cluster_order {mix} {
  set order {}
  set tie_pins $::max_port_fanout
  foreach {master_name count} $mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: master $master_name is not in the LEF"
    }
    for {set index 0} {$index < $count} {incr index} {
      if {[$master getType] ne "CORE_ANTENNACELL"} {
        foreach pin [input_pins $master] {
          if {$tie_pins == $::max_port_fanout} {
            lappend order $::spare_tie
            set tie_pins 0
          }
          incr tie_pins
        }
      }
      lappend order $master_name
    }
  }
  return $order
}

proc make_cluster {prefix mix} {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster $::spare_tie]
  set cells {}
  set tie_net NULL
  set tie_pins 0
  set ties 0
  set counts [dict create]
  foreach master_name [cluster_order $mix] {
    if {$master_name eq $::spare_tie} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    set kind [spare_kind $master_name]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]]
    # The diode's pin stays open for the change that needs it
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend cells $inst
      continue
    }
    foreach pin [input_pins $master] {
      if {$tie_net eq "NULL" || $tie_pins == $::max_port_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
        set tie_net [odb::dbNet_create $block ${prefix}_tie_${ties}_low]
        [$tie findITerm L_LO] connect $tie_net
        lappend cells $tie
        set tie_pins 0
        incr ties
      }
      [$inst findITerm $pin] connect $tie_net
      incr tie_pins
    }
    lappend cells $inst
  }
  return $cells
}

# Rows of the cluster at the fill of the surrounding logic, centred on the cluster's centre, from the south up, as the
# lower left corner of each cell
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

proc cluster_plan {widths x y} {
  set fill $::spare_fill
  set width [tcl::mathop::+ {*}$widths]
  set rows [expr {max(1, round(sqrt($width * $::row_height / $fill) / $::row_height))}]
  set length [expr {$width / $rows / $fill}]
  set lines {}
  set line {}
  set used 0.0
  foreach cell_width $widths {
    set pitch [expr {$cell_width / $fill}]
    if {[llength $line] > 0 && $used + $pitch > $length} {
      lappend lines [list $used $line]
      set line {}
      set used 0.0
    }
    lappend line $cell_width
    set used [expr {$used + $pitch}]
  }
  lappend lines [list $used $line]
  set row_y [expr {$::core_y0 + round(($y - [llength $lines] * $::row_height / 2 - $::core_y0) / $::row_height) * $::row_height}]
  set plan {}
  foreach entry $lines {
    lassign $entry used line
    set cursor [expr {$x - $used / 2}]
    foreach cell_width $line {
      lappend plan [list [expr {$::core_x0 + round(($cursor - $::core_x0) / $::site_width) * $::site_width}] $row_y]
      set cursor [expr {$cursor + $cell_width / $fill}]
    }
    set row_y [expr {$row_y + $::row_height}]
  }
  return $plan
}

proc place_cluster {cells x y} {
  set widths [lmap inst $cells {microns [[$inst getMaster] getWidth]}]
  foreach inst $cells corner [cluster_plan $widths $x $y] {
    lassign $corner site_x row_y
    $inst setOrient [dict get $::row_orients [dbu $row_y]]
    $inst setLocation [dbu $site_x] [dbu $row_y]
    $inst setPlacementStatus PLACED
  }
}

# Centres of the cells of a mix's cluster at x y, as {master x y}
proc planned_cells {mix x y} {
  set order [cluster_order $mix]
  set widths [lmap master_name $order {microns [[[ord::get_db] findMaster $master_name] getWidth]}]
  set cells {}
  foreach master_name $order cell_width $widths corner [cluster_plan $widths $x $y] {
    lassign $corner site_x row_y
    lappend cells [list $master_name [expr {$site_x + $cell_width / 2}] [expr {$row_y + $::row_height / 2}]]
  }
  return $cells
}

# Status clusters
# Every status register must have each kind of spare_status_kinds within spare_status_reach, less the margin that
# legalization takes, counted from the planned cells of the status clusters. A candidate spot is judged by its centre
# and the offset of the nearest cell of each kind in its cluster, and the cells themselves are counted once it is taken.
set centres {}
set cluster_keepouts {}
set status_bound [expr {$spare_status_reach - $spare_status_margin}]
set status_kinds $spare_status_kinds
set no_distances {}
foreach point $status_registers {
  lappend no_distances [lrepeat [llength $status_kinds] Inf]
}

# Nearest planned cell of each kind to each status register, with a cluster added at x y
proc cover {best mix x y} {
  set cells {}
  foreach cell [planned_cells $mix $x $y] {
    lassign $cell master cell_x cell_y
    set kind [lsearch -exact $::status_kinds $master]
    if {$kind >= 0} {
      lappend cells $kind $cell_x $cell_y
    }
  }
  set index 0
  foreach point $::status_registers distances $best {
    lassign $point register_x register_y
    foreach {kind cell_x cell_y} $cells {
      set distance [expr {abs($cell_x - $register_x) + abs($cell_y - $register_y)}]
      if {$distance < [lindex $distances $kind]} {
        lset distances $kind $distance
      }
    }
    lset best $index $distances
    incr index
  }
  return $best
}

set offsets [lrepeat [llength $status_kinds] Inf]
foreach cell [planned_cells $spare_status_mix [expr {($core_x0 + $core_x1) / 2}] [expr {($core_y0 + $core_y1) / 2}]] {
  lassign $cell master cell_x cell_y
  set kind [lsearch -exact $status_kinds $master]
  if {$kind >= 0} {
    set offset [expr {abs($cell_x - ($core_x0 + $core_x1) / 2) + abs($cell_y - ($core_y0 + $core_y1) / 2)}]
    lset offsets $kind [expr {min([lindex $offsets $kind], $offset)}]
  }
}
if {"Inf" in $offsets} {
  error "spares: the status mix lacks a kind of $status_kinds"
}

# Centre distance within which a cluster brings every missing kind within reach, for each status register, or -1 where
# none is missing
proc status_needs {best} {
  set needs {}
  foreach distances $best {
    set need Inf
    foreach distance $distances offset $::offsets {
      if {$distance > $::status_bound} {
        set need [expr {min($need, $::status_bound - $offset)}]
      }
    }
    lappend needs [expr {$need eq "Inf" ? -1 : $need}]
  }
  return $needs
}

# Spots
# Grid points over the status registers clear of the keep-outs by the cluster's radius, and where a grid point lies in
# a keep-out, the points where it leaves that keep-out along x and y, so that a narrow gap between two keep-outs is
# found too. A placed cluster keeps other centres twice its radius and the spacing margin away, and adds the grid's
# points on the square of that half width around it, so that the next cluster can stand close beside it.
set reach_limit [expr {$status_bound - [tcl::mathfunc::min {*}$offsets]}]
set status_spacing [expr {2 * $spare_cluster_radius + $spare_spacing_margin}]
set xs [lmap point $status_registers {lindex $point 0}]
set ys [lmap point $status_registers {lindex $point 1}]
set spot_x0 [expr {max($core_x0 + $spare_cluster_radius, [tcl::mathfunc::min {*}$xs] - $status_bound)}]
set spot_x1 [expr {min($core_x1 - $spare_cluster_radius, [tcl::mathfunc::max {*}$xs] + $status_bound)}]
set spot_y0 [expr {max($core_y0 + $spare_cluster_radius, [tcl::mathfunc::min {*}$ys] - $status_bound)}]
set spot_y1 [expr {min($core_y1 - $spare_cluster_radius, [tcl::mathfunc::max {*}$ys] + $status_bound)}]
set grid_xs {}
for {set grid_x $spot_x0} {$grid_x <= $spot_x1} {set grid_x [expr {$grid_x + $spare_status_step}]} {
  lappend grid_xs $grid_x
}
set grid_ys {}
for {set grid_y $spot_y0} {$grid_y <= $spot_y1} {set grid_y [expr {$grid_y + $spare_status_step}]} {
  lappend grid_ys $grid_y
}

proc keepout_at {x y} {
  set radius $::spare_cluster_radius
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 - $radius && $x < $x1 + $radius && $y > $y0 - $radius && $y < $y1 + $radius} {
      return $keepout
    }
  }
  return ""
}

proc free_spot {x y} {
  return [expr {$x >= $::spot_x0 && $x <= $::spot_x1 && $y >= $::spot_y0 && $y <= $::spot_y1 &&
                [keepout_at $x $y] eq ""}]
}

set static_spots [dict create]
foreach grid_x $grid_xs {
  foreach grid_y $grid_ys {
    set keepout [keepout_at $grid_x $grid_y]
    if {$keepout eq ""} {
      dict set static_spots [format "%.2f %.2f" $grid_x $grid_y] {}
      continue
    }
    lassign $keepout x0 y0 x1 y1
    set radius $spare_cluster_radius
    foreach {exit_x exit_y} [list [expr {$x0 - $radius}] $grid_y [expr {$x1 + $radius}] $grid_y \
                                  $grid_x [expr {$y0 - $radius}] $grid_x [expr {$y1 + $radius}]] {
      if {[free_spot $exit_x $exit_y]} {
        dict set static_spots [format "%.2f %.2f" $exit_x $exit_y] {}
      }
    }
  }
}
set static_spots [dict keys $static_spots]

proc ring_spots {x y} {
  set key "$x $y"
  if {[info exists ::spot_rings($key)]} {
    return $::spot_rings($key)
  }
  set half $::status_spacing
  set spots {}
  foreach grid_x $::grid_xs {
    if {$grid_x > $x - $half && $grid_x < $x + $half} {
      foreach spot_y [list [expr {$y - $half}] [expr {$y + $half}]] {
        if {[free_spot $grid_x $spot_y]} {
          lappend spots [format "%.2f %.2f" $grid_x $spot_y]
        }
      }
    }
  }
  foreach grid_y $::grid_ys {
    if {$grid_y > $y - $half && $grid_y < $y + $half} {
      foreach spot_x [list [expr {$x - $half}] [expr {$x + $half}]] {
        if {[free_spot $spot_x $grid_y]} {
          lappend spots [format "%.2f %.2f" $spot_x $grid_y]
        }
      }
    }
  }
  set ::spot_rings($key) $spots
  return $spots
}

proc clear_of_clusters {spot placed} {
  lassign $spot x y
  foreach centre $placed {
    if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) < $::status_spacing} {
      return 0
    }
  }
  return 1
}

# Status registers within the widest need of a spot, as index and distance
set indexed {}
set index 0
foreach point $status_registers {
  lappend indexed [list [lindex $point 0] $index]
  incr index
}
set register_xs {}
set register_ids {}
foreach entry [lsort -real -index 0 $indexed] {
  lappend register_xs [lindex $entry 0]
  lappend register_ids [lindex $entry 1]
}

proc spot_reach {spot} {
  if {[info exists ::spot_registers($spot)]} {
    return $::spot_registers($spot)
  }
  lassign $spot x y
  set limit $::reach_limit
  set reached {}
  set position [expr {max(0, [lsearch -sorted -real -bisect $::register_xs [expr {$x - $limit}]])}]
  foreach register_x [lrange $::register_xs $position end] index [lrange $::register_ids $position end] {
    if {$register_x > $x + $limit} {
      break
    }
    set distance [expr {abs($register_x - $x) + abs([lindex $::status_registers $index 1] - $y)}]
    if {$distance <= $limit} {
      lappend reached $index $distance
    }
  }
  set ::spot_registers($spot) $reached
  return $reached
}

foreach spot $static_spots {
  foreach {index distance} [spot_reach $spot] {
    lappend static_reach($index) $spot
  }
}

# Spots clear of the placed clusters that reach each short status register
proc register_spots {placed needs} {
  set available [dict create]
  foreach spot $::static_spots {
    dict set available $spot {}
  }
  foreach centre $placed {
    foreach spot [ring_spots {*}$centre] {
      dict set available $spot {}
    }
  }
  set spots_of [dict create]
  foreach spot [dict keys $available] {
    if {![clear_of_clusters $spot $placed]} {
      continue
    }
    foreach {index distance} [spot_reach $spot] {
      if {$distance <= [lindex $needs $index]} {
        dict lappend spots_of $index $spot
      }
    }
  }
  return $spots_of
}

# Lookahead: every register that a cluster at the spot leaves short must keep a free spot that reaches it. Where the
# cluster brings some of a register's kinds within reach, the register's need grows, so its spots are looked up again.
proc reaching_spot {spots register need placed} {
  lassign $register register_x register_y
  foreach spot $spots {
    lassign $spot x y
    if {abs($x - $register_x) + abs($y - $register_y) <= $need && [clear_of_clusters $spot $placed]} {
      return 1
    }
  }
  return 0
}

proc keeps_spots {spot placed needs next_needs spots_of} {
  set next_placed [concat $placed [list $spot]]
  foreach index [lsearch -all -exact -not $next_needs -1] {
    set need [lindex $next_needs $index]
    set register [lindex $::status_registers $index]
    if {$need == [lindex $needs $index]} {
      if {[reaching_spot [dict get $spots_of $index] $register $need [list $spot]] ||
          [reaching_spot [ring_spots {*}$spot] $register $need $next_placed]} {
        continue
      }
      return 0
    }
    set spots [expr {[info exists ::static_reach($index)] ? $::static_reach($index) : {}}]
    foreach centre $next_placed {
      lappend spots {*}[ring_spots {*}$centre]
    }
    if {![reaching_spot $spots $register $need $next_placed]} {
      return 0
    }
  }
  return 1
}

# Search
# Each step takes the short register with the fewest free spots and ranks its spots, the one that reaches the most
# short registers first and the nearest of them on a tie. A spot that fails the lookahead is passed over. Where a
# register is still left without a spot, or the clusters run out, the search goes back and takes a later spot at some
# step. The spot of rank n costs n deviations from the first choice, and each pass allows one more than the last, so
# that every single change is tried before any two, within spare_status_trials steps in all.
set status_trials 0
set status_passed 0
set status_stranded ""

proc place_status {placed best allowed} {
  incr ::status_trials
  set needs [status_needs $best]
  set short [lsearch -all -exact -not $needs -1]
  if {[llength $short] == 0} {
    return [list done {}]
  }
  if {[llength $placed] == $::spare_status_clusters_max} {
    return failed
  }
  set spots_of [register_spots $placed $needs]
  set hardest -1
  set fewest Inf
  foreach index $short {
    set count [expr {[dict exists $spots_of $index] ? [llength [dict get $spots_of $index]] : 0}]
    if {$count == 0} {
      if {[llength $placed] == 0} {
        set ::status_stranded [lindex $::status_registers $index]
      }
      return failed
    }
    if {$count < $fewest} {
      set hardest $index
      set fewest $count
    }
  }

  set candidates {}
  foreach spot [dict get $spots_of $hardest] {
    set gain 0
    set spread 0.0
    foreach {index distance} [spot_reach $spot] {
      if {$distance <= [lindex $needs $index]} {
        incr gain
        set spread [expr {$spread + $distance}]
      }
    }
    lappend candidates [list $spot $gain $spread]
  }
  set candidates [lsort -integer -decreasing -index 1 [lsort -real -index 2 $candidates]]
  set rank 0
  foreach candidate $candidates {
    if {$::status_trials >= $::spare_status_trials} {
      break
    }
    lassign $candidate spot gain
    lassign $spot x y
    set next [cover $best $::spare_status_mix $x $y]
    if {![keeps_spots $spot $placed $needs [status_needs $next] $spots_of]} {
      incr ::status_passed
      continue
    }
    if {$rank > $allowed} {
      set ::status_limited 1
      break
    }
    set result [place_status [concat $placed [list $spot]] $next [expr {$allowed - $rank}]]
    if {[lindex $result 0] eq "done"} {
      return [list done [concat [list [list $x $y $gain [llength $short]]] [lindex $result 1]]]
    }
    incr rank
  }
  return failed
}

# A pass that the deviation limit never cut short has tried every layout.
for {set allowed 0} {$status_trials < $spare_status_trials} {incr allowed} {
  set status_limited 0
  set status_passed 0
  set result [place_status {} $no_distances $allowed]
  if {[lindex $result 0] eq "done" || $status_stranded ne "" || !$status_limited} {
    break
  }
}
if {[lindex $result 0] ne "done"} {
  if {$status_stranded ne ""} {
    error [format "spares: no room for a status cluster that reaches the register at %.1f %.1f" \
      {*}[lrange $status_stranded 0 1]]
  }
  error [format "spares: %d steps found no layout of up to %d status clusters that reaches every status register" \
    $status_trials $spare_status_clusters_max]
}

set best $no_distances
set status_counts [dict create]
foreach step [lindex $result 1] {
  lassign $step x y gain short
  foreach tile $tiles {
    if {$x >= [lindex $tile 1] && $x < [lindex $tile 2]} {
      set name [lindex $tile 0]
    }
  }
  dict incr status_counts $name
  lappend centres [list ${name}_s[expr {[dict get $status_counts $name] - 1}] $spare_status_mix $x $y]
  set half [expr {$spare_cluster_radius + $spare_spacing_margin}]
  lappend cluster_keepouts [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  set best [cover $best $spare_status_mix $x $y]
  puts [format "spares: status cluster %s_s%d at %.1f %.1f brings %d of %d short status registers within reach" \
    $name [expr {[dict get $status_counts $name] - 1}] $x $y $gain $short]
}
puts [format "spares: status clusters found in %d steps, up to %d deviations, %d spots passed over by the lookahead" \
  $status_trials $allowed $status_passed]

# Common clusters
# Each status cluster stands in for one of the clusters planned for its tile, as long as every register of the tile
# stays as near to a cluster as the planned clusters would keep it in a tile without keep-outs (spare_reach less the
# clearance and radius). The common clusters settle among the registers that the status clusters leave.
proc reach_of {points centres} {
  set reach 0.0
  foreach point $points {
    lassign $point x y
    set closest Inf
    foreach centre $centres {
      set closest [expr {min($closest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
    }
    set reach [expr {max($reach, $closest)}]
  }
  return $reach
}

set fixed [lmap centre $centres {lrange $centre 2 3}]
set common {}
foreach tile $tiles {
  lassign $tile name x0 x1
  set kind [expr {[string match engine* $name] ? "engine" : $name}]
  set planned [dict get $spare_clusters $kind]
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] < $planned} {
    error "spares: $name holds too few registers for $planned clusters"
  }
  set points [dict get $registers $name]
  set bounds [list [expr {$x0 + $spare_cluster_radius}] [expr {$core_y0 + $spare_cluster_radius}] \
    [expr {$x1 - $spare_cluster_radius}] [expr {$core_y1 - $spare_cluster_radius}]]
  set standing [expr {[dict exists $status_counts $name] ? [dict get $status_counts $name] : 0}]
  set bound [expr {$spare_reach - $spare_clearance - $spare_cluster_radius}]
  for {set count [expr {max(0, $planned - $standing)}]} {$count <= $planned} {incr count} {
    set saved $cluster_keepouts
    set placed {}
    foreach centre [expr {$count > 0 ? [register_centres $points $count $fixed] : {}}] {
      set centre [clear_centre $centre $bounds]
      lappend placed $centre
      set half [expr {$spare_cluster_radius + $spare_spacing_margin}]
      lappend cluster_keepouts [list [expr {[lindex $centre 0] - $half}] [expr {[lindex $centre 1] - $half}] \
        [expr {[lindex $centre 0] + $half}] [expr {[lindex $centre 1] + $half}]]
    }
    if {$count == $planned || [reach_of $points [concat $fixed $common $placed]] <= $bound} {
      break
    }
    set cluster_keepouts $saved
  }
  set index 0
  foreach centre $placed {
    lappend centres [list ${name}_c$index $spare_mix {*}$centre]
    lappend common $centre
    incr index
  }
  puts [format "spares: %s has %d common and %d status clusters, %d planned" $name [llength $placed] $standing $planned]
}

# Clusters may not overlap.
foreach first $centres {
  foreach second $centres {
    lassign $first name mix x y
    lassign $second other other_mix other_x other_y
    if {$first ne $second && hypot($other_x - $x, $other_y - $y) < 2 * $spare_cluster_radius + $spare_spacing_margin} {
      error [format "spares: clusters %s and %s stand %.1f um apart" $name $other \
        [expr {hypot($other_x - $x, $other_y - $y)}]]
    }
  }
}

# Clusters
# Only a connection made before dont_touch is set holds. The flip-flops take dont_touch too: a flip-flop with
# dont_touch on a clock net stops the clock tree builder, but these are clocked from a tie cell, and the builder
# passes them by.
set listing [open $::env(LAYOUT_DIR)/spares.txt w]
set total 0
foreach centre $centres {
  lassign $centre name mix x y
  set prefix ${spare_prefix}$name
  set cells [make_cluster $prefix $mix]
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

set worst 0.0
foreach distances $best {
  set worst [expr {max($worst, [tcl::mathfunc::max {*}$distances])}]
}
puts [format "spares: %d status clusters, every one of %d status registers within %.0f um of each of %d kinds as planned" \
  [tcl::mathop::+ {*}[dict values $status_counts] 0] [llength $status_registers] $worst [llength $status_kinds]]

report_design_area
save_stage 6_1_spares
