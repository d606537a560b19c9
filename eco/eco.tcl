# Kit-update ECO on the signed-off routed database
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]
source $::env(LAYOUT_HOOKS)
source [file join $root eco replace_banned.tcl]
set kit $::env(ECO_KIT)
set results $::env(ECO_RESULTS)
file mkdir $results
set_thread_count $::env(LAYOUT_THREADS)

proc eco_cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# Extracted parasitics reach the timer only through a SPEF. The fast corner takes the derived minimum RC, as at
# sign-off, so that hold reads as there.
proc eco_extract {name} {
  foreach {corner rules} [list slow $::kit/rcx_patterns_max.rules fast $::kit/rcx_patterns_min.rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $::results/${name}_$corner.spef
    read_spef -corner $corner $::results/${name}_$corner.spef
  }
}

# Setup slack of the decision loop: paths between registers of the loop's units
proc eco_loop_slack {} {
  set registers {}
  foreach register [all_registers -cells] {
    foreach unit $::loop_units {
      if {[regexp [format {(^|[./])%s[./]} $unit] [get_full_name $register]]} {
        lappend registers $register
        break
      }
    }
  }
  if {[llength $registers] == 0} {
    error "ECO: no register of the loop units $::loop_units"
  }
  set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "ECO: no timed path between the [llength $registers] loop registers"
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_timing {label} {
  puts [format "ECO: %s: setup %.3f ns, hold %.3f ns, loop setup %.3f ns" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] [eco_loop_slack]]
}

# Derived kit at both corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_DIR)/lib/$::env(SRAM_MACRO)_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_DIR)/lib/$::env(SRAM_MACRO)_fast_1p32V_m55C.lib

# Signed-off database
# The incremental router needs the guides and pin access points that the database keeps
# and a DEF loses, so the ECO starts from the routed .odb.
read_db $::env(ECO_DATABASE)

# The SDC counts the port budgets from the built tree's mean arrival only with this set. Without it, the ports' hold
# read 1.8 ns short and hold repair added over 800 buffers.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $kit/setRC.tcl
set stream [open $kit/dont_use.txt]
set_dont_use [split [string trim [read $stream]]]
close $stream

# Layers of the frozen routing
set_routing_layers -signal $route_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock tree held as built
# Repair may resize or move a clock cell, so every cell that drives a clock net is kept as it is.
set clock_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "ECO: $clock_cells clock cells held"

# Frozen state, timed with the derived kit and extraction rules
remove_fillers
set frozen [eco_cell_state]
eco_extract frozen
eco_timing "frozen wiring, derived kit"
global_route -start_incremental

# Replacement
replace_banned_cells $kit/banned_cells.txt
eco_timing "after replacement, frozen wiring and estimates on new nets"

# Repair with the derived cell lists
# Setup repair runs only on a miss, because it also resizes cells on paths that meet. Hold is left to the repair on
# extracted parasitics after routing: the split gates and the heavier wires only make paths longer, and hold repair
# on estimates pads dozens of ends that already meet.
repair_design
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
}

# Repair cells inside a decision-loop region join it
# The legalizer keeps every other cell out of a region's rows, so a hold or repair buffer that repair put down among
# the loop's cells would otherwise be moved out of the region, far from its pins.
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $frozen [$inst getName]] || [$inst getRegion] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        incr joined
        break
      }
    }
    if {[$inst getRegion] ne "NULL"} {
      break
    }
  }
}
puts "ECO: $joined repair cells joined a loop region"

# Placement of new and resized cells only
set status [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement -verbose

# Wires of every net whose cells or pins changed
set eco_state [eco_cell_state]
set nets {}
dict for {name record} $frozen {
  if {![dict exists $eco_state $name] || [dict get $eco_state $name] ne $record} {
    lappend nets {*}[dict values [lindex $record 3]]
  }
}
dict for {name record} $eco_state {
  if {![dict exists $frozen $name] || [dict get $frozen $name] ne $record} {
    lappend nets {*}[dict values [lindex $record 3]]
  }
}

set rerouted {}
foreach name [lsort -unique $nets] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
  }
}
set stream [open $results/rerouted_nets.txt w]
puts $stream [join $rerouted \n]
close $stream
puts "ECO: [dict size $eco_state] cells, [llength [lsort -unique $nets]] nets touched, [llength $rerouted] wires removed"

# Incremental routing
set_thread_count $::env(ROUTE_THREADS)
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1

# Repair on extracted parasitics of the derived rules at sign-off's RC corners (maximum RC for setup and slew, minimum
# RC for hold), with the frozen flow's routed hold margin
repair_on_routes 0 $routed_hold_margin $kit/rcx_patterns_max.rules $kit/rcx_patterns_min.rules $results/eco_drc.rpt

# Shift mode, repaired as in the frozen flow's shift stage
# The heavier wires of the update slow the clears from rst_n too, which only the shift constraints time. Both SDC
# files set the same clocks, case analysis and port delays, so reading one over the other switches the mode.
read_sdc $::env(ECO_SHIFT_SDC)
eco_extract shift
puts [format "ECO: shift mode before its repair: setup %.3f ns" [sta::worst_slack -max]]
repair_on_routes $shift_setup_margin 0 $kit/rcx_patterns_max.rules $kit/rcx_patterns_min.rules \
  $results/eco_shift_drc.rpt
read_sdc $::env(ECO_SDC)
set violations [drt::detailed_route_num_drvs]

# Fill and supply pins
filler_placement $filler_cells
global_connect
check_placement -verbose

# Routing and antenna checks
# An empty report means no marker; any other report must name each marker's type.
drt::check_drc -output_file $results/eco_check_drc.rpt
set stream [open $results/eco_check_drc.rpt]
set text [read $stream]
close $stream
set markers [regexp -all {violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "ECO: $results/eco_check_drc.rpt holds no marker that could be read"
}
set antenna_nets [check_antennas -report_file $results/eco_antennas.rpt]

# The database and DEF are written before extraction, as in the frozen flow.
write_db $results/eco.odb
write_def $results/eco.def
write_verilog $results/eco.v

# Timing with the derived extraction rules
set_thread_count $::env(LAYOUT_THREADS)
eco_extract eco
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -digits 3
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
eco_timing "routed, derived extraction"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
read_sdc $::env(ECO_SHIFT_SDC)
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
set shift_setup [sta::worst_slack -max]
set shift_hold [sta::worst_slack -min]
puts [format "ECO: shift mode, routed: setup %.3f ns, hold %.3f ns" $shift_setup $shift_hold]
puts [format "ECO: %d router violations, %d DRC markers, %s antenna violations" $violations $markers $antenna_nets]
if {$violations > 0 || $markers > 0 || $antenna_nets > 0 || min($setup, $hold, $shift_setup, $shift_hold) < 0} {
  error "ECO: layout or timing not clean, see $results"
}
