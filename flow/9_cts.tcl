# Clock tree: a trunk of placed buffers along the strip's axis, a tap per engine tile and one for each of the west and
# centre columns, leaf trees below the taps, SRAM clocks on the register tree, then timing repair

source [file join [file dirname [info script]] common.tcl]

load_stage 7_detail_place both
set db [ord::get_db]
set block [ord::get_db_block]
set_layout_layers

# Taps: each engine's at its ring SRAM's centre line, the west column's in the middle of its share of the core, the
# centre column's in its span, all on the strip's axis
set core [$block getCoreArea]
set axis_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set taps {}
foreach entry [sram_list] {
  lassign $entry inst engine role
  if {$role eq "ring"} {
    set box [$inst getBBox]
    lappend taps [list engine_$engine [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  }
}
lappend taps [list west [expr {[microns [$core xMin]] + $west_column_share * [microns [$core dx]] / 2}]]
lassign [centre_span] span_x0 span_x1
lappend taps [list centre [expr {($span_x0 + $span_x1) / 2}]]
set taps [lsort -real -index 1 $taps]

# Trunk cells
set trunk_master [$db findMaster $trunk_buffer]
set trunk_cells {}

# A net may not share its cell's name, or the written netlist declares one name twice.
proc trunk_cell {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $output
}

proc trunk_wire {net x0 x1 repeaters} {
  for {set i 1} {$i <= $repeaters} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / ($repeaters + 1)}]
    set net [trunk_cell clock_trunk_[llength $::trunk_cells] $x $::axis_y $net]
  }
  return $net
}

proc tree_depth {count} {
  return [expr {$count <= 1 ? 0 : int(ceil(log($count) / log(2)))}]
}

proc node_x {taps} {
  return [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2}]
}

# Each split halves the taps. Both halves get the same repeater count, and the shallower half makes up its missing
# branch levels with repeaters, so every tap sits behind the same number of cells.
proc grow_trunk {net x taps} {
  set half [expr {([llength $taps] + 1) / 2}]
  set parts [list [lrange $taps 0 $half-1] [lrange $taps $half end]]
  set depths [lmap part $parts {tree_depth [llength $part]}]
  set longest [tcl::mathfunc::max {*}[lmap part $parts {expr {abs([node_x $part] - $x)}}]]
  set repeaters [expr {max(0, int(ceil($longest / $::trunk_repeater_spacing)) - 1)}]
  foreach part $parts depth $depths {
    set extra [expr {[tcl::mathfunc::max {*}$depths] - $depth}]
    set end [trunk_wire $net $x [node_x $part] [expr {$repeaters + $extra}]]
    if {[llength $part] == 1} {
      set name [lindex $part 0 0]
      dict set ::tap_nets $name [trunk_cell clock_tap_$name [node_x $part] $::axis_y $end]
    } else {
      grow_trunk [trunk_cell clock_trunk_[llength $::trunk_cells] [node_x $part] $::axis_y $end] [node_x $part] $part
    }
  }
}

# Sinks of the core clock as the netlist has them
set clock_net [[$block findBTerm $clock_entry_port] getNet]
set sinks [$clock_net getITerms]

# Trunk from the clock pin at mid-height of the west edge to the balance point, then split down to the taps
set tap_nets [dict create]
set entry_x [microns [[[$block findBTerm $clock_entry_port] getBBox] xMax]]
set entry_x [expr {max($entry_x, [microns [$core xMin]])}]
set root_x [node_x $taps]
set root_net [trunk_cell clock_trunk_0 $entry_x $axis_y $clock_net]
set root_net [trunk_wire $root_net $entry_x $root_x \
  [expr {max(0, int(ceil(($root_x - $entry_x) / $trunk_repeater_spacing)) - 1)}]]
grow_trunk [trunk_cell clock_trunk_[llength $trunk_cells] $root_x $axis_y $root_net] $root_x $taps
puts [format "cts: trunk of %d cells, taps %s" [llength $trunk_cells] \
  [join [lmap tap $taps {format "%s at %.0f um" {*}$tap}] ", "]]

# Sinks to taps: the cells of an engine to their engine's tap, the others to the nearest tap along the strip. The
# register stages of the links between the columns and an engine carry the engine's name but are placed along the
# way, so they count as others. The engine clock gates move beside their taps, so that each gated tree starts from
# the tile's centre.
set moved [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set engine [engine_of [$inst getName]]
  if {$engine >= 0 && [string match "*u_engine/*" [$inst getName]]} {
    set tap engine_$engine
  } else {
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set tap [lindex [lsort -real -index 1 [lmap entry $taps {
      list [lindex $entry 0] [expr {abs([lindex $entry 1] - $x)}]
    }]] 0 0]
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $tap]
  dict incr moved $tap
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    set tap_x [lindex $taps [lsearch -index 0 $taps $tap] 1]
    $inst setLocation [dbu [expr {$tap_x + 10.0}]] [dbu $axis_y]
    $inst setPlacementStatus PLACED
  }
}
dict for {tap count} $moved {
  puts "cts: tap $tap takes $count sinks"
}
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}

# SRAM clock pins leave the tree while it is built. They come back on a leaf of their capture flops below.
set sram_capture [dict create]
foreach entry [sram_list] {
  set sram [lindex $entry 0]
  set clock_pin [$sram findITerm $sram_clock_pin]
  set flops {}
  foreach iterm [$sram getITerms] {
    if {![string match $sram_read_pin* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [is_scan_flop [[$load getInst] getMaster]]} {
        lappend flops [$load getInst]
      }
    }
  }
  if {[llength $flops] == 0} {
    error "cts: no capture flops on the read data of [$sram getName]"
  }
  dict set sram_capture $sram $flops
  $clock_pin disconnect
}

# Leaf trees below the taps and the register port clock's tree. Built from the clock sources, the tree builder keeps
# the placed trunk and taps and balances the gated branches against the free ones. With -clk_nets on the tap and gate
# nets it balanced each net alone, and the engines' two levels of gates left 2.2 ns between registers.
detailed_placement
build_clock_trees $clock_cluster_size $clock_max_skew

# SRAM clocks join the leaf of their capture flops that has the most room. Where every such leaf is full, the pin
# goes one level up, which clocks the SRAM a buffer earlier: that helps its read path and the hold of its inputs.
proc clock_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return NULL
}

dict for {sram flops} $sram_capture {
  set nets [lsort -unique [lmap flop $flops {[$flop findITerm CLK] getNet}]]
  for {set level 0} {$level < $sram_clock_level} {incr level} {
    set nets [lsort -unique [lmap net $nets {clock_driver_input $net}]]
  }
  for {} {$level < 3} {incr level} {
    set leaves [lsort -integer -index 1 [lmap net $nets {list $net [expr {[llength [$net getITerms]] - 1}]}]]
    lassign [lindex $leaves 0] leaf loads
    if {$loads < $max_port_fanout} {
      break
    }
    set nets [lsort -unique [lmap net $nets {clock_driver_input $net}]]
  }
  if {$loads >= $max_port_fanout} {
    error "cts: no clock net near the capture flops of [$sram getName] has room"
  }
  [$sram findITerm $sram_clock_pin] connect $leaf
  puts "cts: [$sram getName] clock on [$leaf getName] ($loads loads), level $level above its capture flops"
}

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair: setup at the slow corner, hold at the fast one with margin for the SRAM inputs
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_design_area
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 3
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
save_stage 9_cts
