# Pins: stream on the north edge and output on the south edge within the centre span, the rest on the west edge

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

lassign [centre_span] span_x0 span_x1
set span_x0 [expr {$span_x0 + $pin_span_margin}]
set span_x1 [expr {$span_x1 - $pin_span_margin}]
puts [format "pins: stream and output ports within %.2f to %.2f um" $span_x0 $span_x1]

# Clock entry at mid-height of the west edge
set die [$block getDieArea]
set mid_y [expr {([microns [$die yMin]] + [microns [$die yMax]]) / 2}]
place_pin -pin_name $clock_entry_port -layer $pin_layer_horizontal \
  -location [list [microns [$die xMin]] $mid_y] -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names $stream_ports] -region top:$span_x0-$span_x1
set_io_pin_constraint -pin_names [port_names $output_ports] -region bottom:$span_x0-$span_x1
set west [lsearch -all -inline -not -exact [port_names $west_ports] $clock_entry_port]
set_io_pin_constraint -pin_names $west -region left:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 2_pins
