# Kit-update ECO on the signed-off routed database
set_thread_count 4
set root [file normalize [file join [file dirname [info script]] ..]]
set kit [file join $root build kit_eco]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results $::env(ECO_RESULTS)
file mkdir $results
source [file join $root eco replace_banned.tcl]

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

proc eco_extract {kit spef} {
  # Extracted parasitics reach both timing corners only through a SPEF, read once for each.
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Derived kit at both corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# Signed-off database
# The incremental router needs the guides and pin access points that the database keeps
# and a DEF loses, so the ECO starts from the routed .odb.
read_db $::env(ECO_DATABASE)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
set stream [open $kit/dont_use.txt]
set_dont_use [split [string trim [read $stream]]]
close $stream
set routing_layers Metal2-Metal5
if {[info exists ::env(ECO_ROUTING_LAYERS)]} {
  set routing_layers $::env(ECO_ROUTING_LAYERS)
}
set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment $routing_layers 0.3

# Frozen state, timed with the derived extraction rules
remove_fillers
set frozen [eco_cell_state]
eco_extract $kit $results/frozen.spef
global_route -start_incremental

# Replacement
replace_banned_cells $kit/banned_cells.txt
puts "ECO: after replacement, frozen wiring with the derived extraction rules"
report_worst_slack -max
report_worst_slack -min

# Repair with the derived cell lists
# Setup repair runs only on a miss, because it also resizes cells on paths that meet.
repair_design
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
}
repair_timing -hold -hold_margin 0.05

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
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 0
set violations [drt::detailed_route_num_drvs]

# Fill and supply pins
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Routing and antenna checks
drt::check_drc -output_file $results/eco_check_drc.rpt
set stream [open $results/eco_check_drc.rpt]
set markers [regexp -all {violation type} [read $stream]]
close $stream
check_antennas -report_file $results/eco_antennas.rpt

# Timing with the derived extraction rules
eco_extract $kit $results/eco.spef
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -digits 3
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "ECO: routed, derived extraction: setup %.3f ns, hold %.3f ns, %d router violations, %d DRC markers" \
  $setup $hold $violations $markers]

write_def $results/eco.def
write_db $results/eco.odb
write_verilog $results/eco.v
if {$violations > 0 || $markers > 0 || $setup < 0 || $hold < 0} {
  error "ECO: layout or timing not clean, see $results"
}
