# Scan stitching by location: chains 0 to 6 on clk and chain 7 on reg_clk, each a loop out from the west edge and back

source [file join [file dirname [info script]] common.tcl]

load_stage 5_global_place
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set iterm
  }]
}

# What drives a net past its buffers and inverters: {port BTERM}, {cell ITERM} or {none {}} for a floating or
# supply net
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      return {none {}}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] != 1} {
      return [list cell $driver]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {none {}}
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set iterm
  }]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs [lmap input [$inst getITerms] {
      if {[[$input getMTerm] getIoType] ne "INPUT" || [[$input getMTerm] getSigType] ne "SIGNAL"} continue
      set input
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through stripes of the given width, from x0 eastward or westward
proc serpentine {units x0 stripe east} {
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit end]] x y
    set column [expr {int(($x - $x0) / $stripe)}]
    if {!$east} {
      set column [expr {-$column}]
    }
    set height [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $height $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Flip-flops by clock, the first stage of each synchronizer joined to its second stage
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni $scan_chain_clocks} {
    error "scan: [$inst getName] is clocked from '$root', which no chain takes"
  }
  set clock_of($inst) $root
}
set synchronizers [sync_pairs]
set followers {}
set pairs 0
dict for {first second} $synchronizers {
  if {$clock_of($first) ne $clock_of($second)} {
    continue
  }
  set follower($first) $second
  lappend followers $second
  incr pairs
}
puts "scan: [llength $flops] flip-flops, $pairs synchronizer pairs kept together"

# Flip-flops known after reset in functional mode
# A flip-flop has a reset when its RESET_B comes from the reset tree, and none when it sits on a tie cell. One with a
# reset still turns unknown once the reset is released if its D is a plain copy, through buffers and inverters, of SRAM
# read data or of a flip-flop that is itself unknown, as in the engines' output pipeline.
foreach inst $flops {
  lassign [source_of [[$inst findITerm RESET_B] getNet]] kind driver
  set known($inst) [expr {$kind eq "port" || ($kind eq "cell" && [llength [signal_inputs [$driver getInst]]] > 0)}]
  lassign [source_of [[$inst findITerm D] getNet]] kind driver
  set copy_of($inst) [expr {$kind eq "cell" ? [$driver getInst] : ""}]
}
set resets [llength [lsearch -all [lmap inst $flops {set known($inst)}] 1]]
set changed 1
while {$changed} {
  set changed 0
  foreach inst $flops {
    set source $copy_of($inst)
    if {!$known($inst) || $source eq ""} {
      continue
    }
    if {[[$source getMaster] getName] eq $sram_master || ([info exists known($source)] && !$known($source))} {
      set known($inst) 0
      set changed 1
    }
  }
}
set settled [llength [lsearch -all [lmap inst $flops {set known($inst)}] 1]]
puts "scan: $resets flip-flops with a reset, $settled of them known after reset"

set units_of [dict create]
foreach inst $flops {
  if {$inst in $followers} {
    continue
  }
  set unit [list $inst]
  if {[info exists follower($inst)]} {
    lappend unit $follower($inst)
  }
  dict lappend units_of $clock_of($inst) $unit
}

# Chains: each clock's units cut by x into equal parts, each part a loop east along its north half and back west
set dbu_stripe [dbu $scan_stripe_width]
set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set indexes [lsearch -all -exact $scan_chain_clocks $clock]
  set units [lsort -integer -index 0 [lmap unit [dict get $units_of $clock] {
    list [lindex [centre [lindex $unit 0]] 0] $unit
  }]]
  set total 0
  foreach entry $units {
    incr total [llength [lindex $entry 1]]
  }
  set count 0
  set part 0
  set members {}
  foreach entry $units {
    lassign $entry x unit
    lappend members $unit
    incr count [llength $unit]
    if {$count >= ($part + 1) * $total / double([llength $indexes]) || $entry eq [lindex $units end]} {
      dict set chains [lindex $indexes $part] $members
      set members {}
      incr part
    }
  }
}

set order {}
dict for {chain members} $chains {
  set ys [lsort -integer [lmap unit $members {lindex [centre [lindex $unit 0]] 1}]]
  set mid [lindex $ys [expr {[llength $ys] / 2}]]
  set x0 [lindex [centre [lindex $members 0 0]] 0]
  set north [lmap unit $members {if {[lindex [centre [lindex $unit 0]] 1] < $mid} continue; set unit}]
  set south [lmap unit $members {if {[lindex [centre [lindex $unit 0]] 1] >= $mid} continue; set unit}]
  set units [concat [serpentine $north $x0 $dbu_stripe 1] [serpentine $south $x0 $dbu_stripe 0]]

  # A chain ends on a flip-flop known after reset and never on a synchronizer's first stage, so that scan_out is known
  # in functional mode. Otherwise the unit whose move to the end adds the least wire, the port's included, goes there.
  set last [lindex $units end end]
  if {!$known($last) || [dict exists $synchronizers $last]} {
    set box [[$block findBTerm "$scan_in_port\[$chain\]"] getBBox]
    set input_point [list [$box xCenter] [$box yCenter]]
    set box [[$block findBTerm "$scan_out_port\[$chain\]"] getBBox]
    set output_point [list [$box xCenter] [$box yCenter]]
    set best -1
    for {set index 0} {$index < [llength $units] - 1} {incr index} {
      set unit [lindex $units $index]
      if {!$known([lindex $unit end]) || [dict exists $synchronizers [lindex $unit end]]} {
        continue
      }
      set previous [expr {$index > 0 ? [centre [lindex $units [expr {$index - 1}] end]] : $input_point}]
      set head [centre [lindex $unit 0]]
      set tail [centre [lindex $unit end]]
      set next [centre [lindex $units [expr {$index + 1}] 0]]
      set added [expr {[distance $previous $next] - [distance $previous $head] - [distance $tail $next]
                       + [distance [centre $last] $head] + [distance $tail $output_point]
                       - [distance [centre $last] $output_point]}]
      if {$best < 0 || $added < $best_added} {
        set best $index
        set best_added $added
      }
    }
    if {$best < 0} {
      error "scan: chain $chain holds no flip-flop known after reset to end on"
    }
    set moved [lindex $units $best]
    set units [concat [lreplace $units $best $best] [list $moved]]
    puts [format "scan: chain %d ends on %s instead of %s, %.1f um more wire" $chain [[lindex $moved end] getName] \
      [$last getName] [microns $best_added]]
  }

  set sequence {}
  foreach unit $units {
    lappend sequence {*}$unit
  }
  dict set order $chain $sequence
}

# Wiring: scan_in -> SCD, Q -> next SCD, last Q -> scan_out
proc port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name not found"
  }
  return $bterm
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

file mkdir $::env(LAYOUT_DIR)
set listing [open $::env(LAYOUT_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  if {![dict exists $order $chain]} {
    error "scan: chain $chain has no flip-flops"
  }
  set sequence [dict get $order $chain]

  set input [port "$scan_in_port\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $input connect $net
  }
  foreach inst $sequence {
    set protected [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm SCD] connect $net
    $net setDoNotTouch $protected
    set net [output_net $inst]
  }

  # The RTL ties scan_out low: the port leaves that net, and the tie and buffers that then drive nothing go.
  set output [port "$scan_out_port\[$chain\]"]
  set dead [$output getNet]
  if {$dead ne "NULL"} {
    $output disconnect
  }
  while {$dead ne "NULL" && [llength [loads_of $dead]] == 0 && [llength [$dead getBTerms]] == 0} {
    set driver [driver_of $dead]
    odb::dbNet_destroy $dead
    set dead NULL
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      foreach pin [$cell getITerms] {
        if {[[$pin getMTerm] getIoType] eq "INPUT" && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
          set dead [$pin getNet]
        }
      }
      odb::dbInst_destroy $cell
    }
  }

  # A buffer of its own beside the last flip-flop carries the long wire to the port.
  set last [lindex $sequence end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm X] connect $net
  $output connect $net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts $listing "chain $chain [lindex $scan_chain_clocks $chain] [llength $sequence]"
  foreach inst $sequence {
    puts $listing "  [$inst getName]"
  }
  puts "scan: chain $chain on [lindex $scan_chain_clocks $chain], [llength $sequence] flip-flops"
}
close $listing

check_constraints $::env(LAYOUT_DIR)/reports/6_scan_stitch_constraints.rpt
save_stage 6_scan_stitch
