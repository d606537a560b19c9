# Paths across the strip, for the placement report and the integration figures

# Registers whose full name matches a pattern
proc strip_registers {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] == 0} {
    error "strip paths: no register matches $pattern"
  }
  return $cells
}

# Functional data pins of those registers, so that scan shift paths into SCD are left out
proc strip_data_pins {pattern} {
  set pins {}
  foreach cell [strip_registers $pattern] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "strip paths: no data pin on the registers matching $pattern"
  }
  return $pins
}

# Engines farthest from the centre column, which the write bus, credits and output words reach last
proc far_engines {} {
  set engines {}
  foreach cell [all_registers -cells] {
    if {[regexp {^g_engine\[([0-9]+)\]\.u_engine/} [get_full_name $cell] -> engine]} {
      dict set engines $engine 1
    }
  }
  set engines [lsort -integer [dict keys $engines]]
  if {[llength $engines] < 2} {
    error "strip paths: fewer than two engines found"
  }
  return [list [lindex $engines 0] [lindex $engines end]]
}

# Each entry: label, then the find_timing_paths options that select its paths
# The write bus runs from the distributor through the hop stages into the engine. Credits are the ring credits from
# the engine back to the distributor and the output credits from the merger to the engine, the worse of the two.
proc strip_path_sets {} {
  set stream_inputs {}
  foreach port [get_ports s_axis_*] {
    if {[get_property $port direction] eq "input"} {
      lappend stream_inputs $port
    }
  }
  set sets [list \
    [list stream_input -from $stream_inputs -to [strip_data_pins {^u_distributor/}]] \
    [list output_ready -from [get_ports m_axis_tready] -to [strip_data_pins {^u_merger/}]]]
  foreach engine [far_engines] {
    set tile "g_engine\\\[$engine\\\]"
    lappend sets [list write_bus_$engine \
      -from [strip_registers "^(u_distributor/|$tile\\.g_write_hop)"] \
      -to [strip_data_pins "^$tile\\.(g_write_hop|u_engine/)"]]
    lappend sets [list ring_credits_$engine \
      -from [strip_registers "^$tile\\.(u_engine/|g_credit_hop)"] \
      -to [strip_data_pins "^(u_distributor/|$tile\\.g_credit_hop)"]]
    lappend sets [list output_credits_$engine \
      -from [strip_registers "^(u_merger/|$tile\\.g_out_credit_hop)"] \
      -to [strip_data_pins "^$tile\\.(g_out_credit_hop|u_engine/)"]]
  }
  return $sets
}
