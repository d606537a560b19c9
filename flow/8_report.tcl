# Placement report: utilization, worst setup slack overall, in the decision loops, on the SRAM read paths and across
# the strip

source [file join [file dirname [info script]] common.tcl]

set stage 7_detail_place
load_stage $stage
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement

file mkdir $::env(LAYOUT_DIR)/reports
set report [open $::env(LAYOUT_DIR)/reports/${stage}_timing.rpt w]

proc note {line} {
  puts $::report $line
  puts "report: $line"
}

# Utilization: standard cells and SRAMs over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
note [format "core %.2f x %.2f um, die %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]] \
  [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
note [format "utilization %.1f %% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Worst setup slack at the slow corner
proc worst {label args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "report: no $label path found"
  }
  set path [lindex $paths 0]
  note [format "%s worst slack %.3f ns (%s -> %s)" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

worst overall
note [format "overall total negative slack %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

set loop_flops {}
set srams {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master eq $sram_master} {
    lappend srams $cell
  } elseif {$master in [dict values $scan_flops]} {
    foreach unit $loop_units {
      if {[regexp [unit_regex $unit] [get_full_name $cell]]} {
        lappend loop_flops $cell
        break
      }
    }
  }
}
worst "decision loop" -from $loop_flops -to $loop_flops

set dout [lmap pin [get_pins -of_objects $srams] {
  if {![string match $sram_read_pin* [get_property $pin lib_pin_name]]} continue
  set pin
}]
worst "SRAM read" -through $dout

source [file join [file dirname [info script]] strip_paths.tcl]
foreach path_set [strip_path_sets] {
  worst [string map {_ " "} [lindex $path_set 0]] {*}[lrange $path_set 1 end]
}

close $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 \
  >> $::env(LAYOUT_DIR)/reports/${stage}_timing.rpt
