# Electrical repair after stitching (scan_en tree, long scan wires) and legal placement

source [file join [file dirname [info script]] common.tcl]

load_stage 6_scan_stitch
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

estimate_parasitics -placement
repair_design

# The scan enable tree is built once; later repair leaves it alone.
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
set tree 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![[$inst getMaster] isCore]} {
      continue
    }
    set inputs 0
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$pin getMTerm] getIoType] eq "INPUT"} {
        incr inputs
      } elseif {[$pin getNet] ne "NULL"} {
        lappend outputs [$pin getNet]
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1} {
      $inst setDoNotTouch 1
      lappend pending [lindex $outputs 0]
      incr tree
    }
  }
}
puts "scan: scan_en tree of $tree buffers"

repair_timing -setup -setup_margin $setup_margin
detailed_placement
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
