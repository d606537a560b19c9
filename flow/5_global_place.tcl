# Global placement of the scan netlist, timing and routability driven

source [file join [file dirname [info script]] common.tcl]

set_thread_count $::env(PLACE_THREADS)
load_stage 4_pdn

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM pin registers: each flip-flop on an SRAM pin goes beside that pin, outside the halo, and stays there.
# Rows are filled in turn so that every register keeps near its own pin.
set block [ord::get_db_block]
set site_width [microns [[lindex [$block getRows] 0] getSpacing]]
foreach entry [sram_list] {
  set sram [lindex $entry 0]
  set box [$sram getBBox]
  set pin_x [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $sram && [is_scan_flop [$inst getMaster]] && [[$other getMTerm] getName] in {D Q}} {
        set pin [$iterm getBBox]
        dict set pin_x $inst [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        # Read data goes straight from the pin into its register, so repair may not buffer it.
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          $net setDoNotTouch 1
        }
      }
    }
  }
  set registers [lsort -real -index 0 [lmap {inst x} $pin_x {list $x $inst}]]
  set width 0.0
  foreach register $registers {
    set width [expr {$width + [microns [[[lindex $register 1] getMaster] getWidth]]}]
  }
  set x0 [expr {[microns [$box xMin]] - $macro_halo}]
  set x1 [expr {[microns [$box xMax]] + $macro_halo}]
  set count [expr {int(ceil($width / ($x1 - $x0) / $pin_register_fill))}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[microns [$row_box xMin]] > $x0 || [microns [$row_box xMax]] < $x1} {
      continue
    }
    if {([$sram getOrient] eq "R0" && [$row_box yMax] <= [$box yMin]) || ([$sram getOrient] ne "R0" && [$row_box yMin] >= [$box yMax])} {
      lappend rows [list [microns [$row_box yMin]] $row]
    }
  }
  set rows [lsort -unique -real -index 0 $rows]
  if {[$sram getOrient] eq "R0"} {
    set rows [lreverse $rows]
  }
  for {set row 0} {$row < $count} {incr row} {
    set cursor($row) $x0
  }
  set index 0
  foreach register $registers {
    lassign $register x inst
    set row [expr {$index % $count}]
    set y [lindex $rows $row 0]
    set width [microns [[$inst getMaster] getWidth]]
    set x [expr {max($cursor($row), $x - $width / 2)}]
    set x [expr {ceil($x / $site_width) * $site_width}]
    set cursor($row) [expr {$x + $width}]
    $inst setOrient [[lindex $rows $row 1] getOrient]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "place: %d pin registers of %s in %d rows" [llength $registers] [$sram getName] $count]
}

# Reset synchronizers: flip-flops and bypass in a row beside their reset pin in the west column, fixed. The reset
# trunk starts there, and left to the placer the core's second stage and bypass went 1 mm into the strip.
set core_x0 [microns [[$block getCoreArea] xMin]]
foreach port $reset_ports {
  lassign [reset_synchronizer $port] bypass flops
  set pin [[$block findBTerm $port] getBBox]
  set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set rows [lmap row [$block getRows] {
    set row_box [$row getBBox]
    if {[microns [$row_box xMin]] > $core_x0} continue
    list [expr {abs([microns [$row_box yMin]] - $pin_y)}] $row
  }]
  set row [lindex [lsort -real -index 0 $rows] 0 1]
  set y [microns [[$row getBBox] yMin]]
  set x [expr {$core_x0 + 2 * $site_width}]
  set flops [lmap entry [lsort -index 0 [lmap flop $flops {list [$flop getName] $flop}]] {lindex $entry 1}]
  foreach inst [concat $flops [list $bypass]] {
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + ceil([microns [[$inst getMaster] getWidth]] / $site_width + 1) * $site_width}]
  }
  puts [format "place: %s synchronizer of %d flip-flops and %s at %.2f %.2f" $port [llength $flops] \
    [$bypass getName] $core_x0 $y]
}

global_placement -density $place_density -timing_driven -routability_driven

report_design_area
save_stage 5_global_place
