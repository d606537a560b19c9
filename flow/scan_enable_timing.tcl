# Change of scan_en between shift and capture at one corner, on a routed database and its handed-off parasitics

source [file join [file dirname [info script]] common.tcl]

set corner $::env(SCAN_ENABLE_CORNER)
set database $::env(SCAN_ENABLE_FROM).odb
set constraints $::env(SCAN_ENABLE_SDC)
set parasitics $::env(SCAN_ENABLE_SPEF)
set out $::env(SCAN_ENABLE_OUT)

# Inputs
foreach {kind path} [list database $database SPEF $parasitics constraints $constraints] {
  if {![file isfile $path]} {
    error "scan enable: missing $kind $path"
  }
}
foreach lib $::env(LAYOUT_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
source $::env(RC_TCL)
read_spef $parasitics

# Pins that scan_en must reach: the scan enable of every scan flip-flop and the test enable of every clock gate
# An unused spare flip-flop holds its scan enable on a tie cell, so it is left out. A metal-only ECO that takes one
# into use joins that pin to the scan enable tree, and it counts from then on.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc enable_kind {inst} {
  set master [$inst getMaster]
  if {[is_scan_flop $master]} {
    return flops
  } elseif {[$master getName] eq $::clock_gate_master} {
    return gates
  }
  return ""
}

set targets [dict create]
set counts [dict create flops 0 gates 0 spares 0]
foreach pin [get_pins -hierarchical */SCE] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set kind [enable_kind $inst]
  if {$kind eq ""} {
    continue
  }
  if {[is_spare $inst] && [tied [$inst findITerm SCE]]} {
    dict incr counts spares
    continue
  }
  dict incr counts $kind
  dict set targets [get_full_name $pin] $kind
}
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[enable_kind $inst] ne ""} {
    incr instances
  }
}
set found [expr {[dict get $counts flops] + [dict get $counts gates] + [dict get $counts spares]}]
if {$found != $instances || [dict get $counts flops] == 0 || [dict get $counts gates] == 0} {
  error "scan enable: $found enable pins found for $instances scan flip-flops and clock gates"
}

# Worst path from scan_en to each pin, for setup and for hold
set port [get_ports $scan_enable_port]
set channel [open $out w]
puts $channel "corner\t$corner"
puts $channel "input\tdatabase\t$database"
puts $channel "input\tspef\t$parasitics"
puts $channel "input\tsdc\t$constraints"
set faults {}
set summary {}
foreach {check delay} {setup max hold min} {
  set reached [dict create]
  set worst ""
  foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count [dict size $targets] \
      -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![dict exists $targets $pin]} {
      continue
    }
    set slack [get_property $path slack]
    dict set reached $pin $slack
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  set missing [lmap pin [lsort [dict keys $targets]] {
    if {[dict exists $reached $pin]} continue
    set pin
  }]
  dict for {pin slack} $reached {
    puts $channel [format "%s\t%s\t%s\t%.4f" $check [dict get $targets $pin] $pin $slack]
  }
  foreach pin $missing {
    puts $channel "$check\tunreached\t$pin"
  }
  if {[llength $missing] > 0} {
    lappend faults "$check: [llength $missing] of [dict size $targets] pins unreached, first [lindex $missing 0]"
  }
  if {$worst eq ""} {
    lappend summary "$check no path"
    continue
  }
  lassign $worst slack pin
  puts $channel [format "worst\t%s\t%.4f\t%s" $check $slack $pin]
  lappend summary [format "%s %+.3f ns at %s" $check $slack $pin]
  if {$slack < 0} {
    lappend faults [format "%s slack %.3f ns at %s" $check $slack $pin]
  }
}
close $channel

set pins "[dict get $counts flops] scan enables and [dict get $counts gates] clock gate test enables,\
  [dict get $counts spares] spare flip-flops on tie cells left out"
puts "scan enable: $corner: $pins; [join $summary {; }]"
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "scan enable: FAIL $corner: $fault"
  }
  error "scan enable: [llength $faults] faults at $corner"
}
puts "scan enable: PASS $corner: [dict size $targets] of [dict size $targets] pins reached"
