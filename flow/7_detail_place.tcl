# Electrical repair after stitching (scan_en tree, long scan wires) and legal placement

source [file join [file dirname [info script]] common.tcl]

load_stage 6_scan_stitch
set block [ord::get_db_block]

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
