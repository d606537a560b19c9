# Floorplan, scan and spare cell targets of a placed layout (CHECK_DEF), against the layout's own settings

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0

proc pass {what} {
  puts "check: PASS $what"
}

proc fail {what} {
  puts "check: FAIL $what"
  incr ::failures
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc inside {box x0 y0 x1 y1} {
  return [expr {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  puts "check: FAIL no layout to check (CHECK_DEF)"
  exit 1
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set scan_masters [dict values $scan_flops]

# SRAMs by engine and role
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $engine_regex $name -> engine]} {
    fail "SRAM $name names no engine"
    continue
  }
  set role [expr {[regexp $ring_sram_regex $name] ? "ring" : [regexp $bitmap_sram_regex $name] ? "bitmap" : "none"}]
  lappend srams [list $inst $engine $role]
  set sram($engine,$role) $inst
}
set engines [expr {[llength $srams] / 2}]
if {$engines < 3 || [llength $srams] != 2 * $engines} {
  fail "[llength $srams] SRAMs, not two for each of three to five engines"
}

# Utilization: standard cells and SRAMs over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {$area / $core_area}]
set ceiling [expr {$utilization + $placement_growth}]
set line [format "utilization %.1f %% of the core, from %.0f %% with room for %.0f points of repair" \
  [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $placement_growth}]]
if {$used >= $utilization - 0.01 && $used <= $ceiling} {
  pass $line
} else {
  fail $line
}
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio / $aspect_ratio - 1) <= 0.05} {
  pass [format "core %.2f x %.2f um, aspect %.2f" [microns [$core dx]] [microns [$core dy]] $ratio]
} else {
  fail [format "core aspect %.2f, not %.1f" $ratio $aspect_ratio]
}

# SRAMs: ring SRAMs in R0 against the north edge, bitmap SRAMs mirrored against the south edge
set placed_right 0
foreach entry $srams {
  lassign $entry inst engine role
  set box [$inst getBBox]
  set name [$inst getName]
  if {$role eq "ring"} {
    set right [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax]}]
  } elseif {$role eq "bitmap"} {
    set right [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]}]
  } else {
    set right 0
  }
  if {!$right || ![inside $box [$core xMin] [$core yMin] [$core xMax] [$core yMax]] || ![$inst isFixed]} {
    fail "SRAM $name ($role, [$inst getOrient], [$inst getPlacementStatus]) is not fixed on its edge"
  } else {
    incr placed_right
  }
  foreach other $srams {
    set other [lindex $other 0]
    if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "SRAM $name overlaps [$other getName]"
    }
  }
}
if {$placed_right == [llength $srams]} {
  pass "$placed_right SRAMs: ring R0 on the north edge, bitmap MX on the south edge"
}

# Halos: no row and no cell within the halo of an SRAM
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
set keepouts [lmap entry $srams {
  set box [[lindex $entry 0] getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set intruders 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] {*}$keepout]} {
      fail "row [$row getName] lies within the halo of an SRAM"
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
      fail "cell [$inst getName] lies within the halo of an SRAM"
      incr intruders
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$intruders == 0 && ($soft > 0) == $channel_blockages} {
  pass "no row or cell within $macro_halo um of an SRAM, $soft soft blockages over the channels"
} elseif {$soft == 0 && $channel_blockages} {
  fail "no soft blockage over the channels beside the SRAMs"
} elseif {$soft > 0 && !$channel_blockages} {
  fail "$soft soft blockages, where the settings leave the channels open"
}

# Decision loop regions hold their cells
foreach region [$block getRegions] {
  if {![string match decision_loop_* [$region getName]]} {
    continue
  }
  set boxes [$region getBoundaries]
  set outside 0
  foreach inst [$region getRegionInsts] {
    set in 0
    foreach box $boxes {
      if {[inside [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set in 1
      }
    }
    incr outside [expr {!$in}]
  }
  set count [llength [$region getRegionInsts]]
  if {$count > 0 && $outside == 0} {
    pass "region [$region getName] holds its $count cells"
  } else {
    fail "region [$region getName]: $outside of $count cells outside"
  }
}

# Pins: stream north and output south between the SRAMs that flank the centre column, the rest west
set west_engines [expr {($engines + 1) / 2}]
set flanks {}
foreach {edge role} {north ring south bitmap} {
  set left [expr {[info exists sram([expr {$west_engines - 1}],$role)] ? [[$sram([expr {$west_engines - 1}],$role) getBBox] xMax] : ""}]
  set right [expr {[info exists sram($west_engines,$role)] ? [[$sram($west_engines,$role) getBBox] xMin] : ""}]
  if {$left eq "" || $right eq ""} {
    fail "no SRAMs flank the centre column on the $edge edge"
    set left [$die xMax]
    set right [$die xMin]
  }
  dict set flanks $edge [list $left $right]
}

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        return [list north [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$box getTechLayer] getName]]
      } elseif {[$box yMin] == [$die yMin]} {
        return [list south [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$box getTechLayer] getName]]
      } elseif {[$box xMin] == [$die xMin]} {
        return [list west [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$box getTechLayer] getName]]
      } elseif {[$box xMax] == [$die xMax]} {
        return [list east [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$box getTechLayer] getName]]
      }
    }
  }
  return [list none 0 0 0 0 none]
}

set signal_pins 0
set misplaced 0
set max_level [[[$block getTech] findLayer $max_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_edge $bterm] edge x0 x1 y0 y1 layer
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {[join $layers] ne $stripe_layer} {
      fail "supply pin $name on [join $layers], not on $stripe_layer alone"
      incr misplaced
    }
    continue
  }
  incr signal_pins
  set want west
  set span {}
  foreach pattern $stream_ports {
    if {[string match $pattern $name]} {
      set want north
      set span [dict get $flanks north]
    }
  }
  foreach pattern $output_ports {
    if {[string match $pattern $name]} {
      set want south
      set span [dict get $flanks south]
    }
  }
  set level [expr {$layer eq "none" ? 99 : [[[$block getTech] findLayer $layer] getRoutingLevel]}]
  if {$edge ne $want} {
    fail "pin $name on the $edge edge, not the $want edge"
    incr misplaced
  } elseif {$span ne "" && ($x0 < [lindex $span 0] || $x1 > [lindex $span 1])} {
    fail [format "pin %s at %.2f um, outside the centre span %.2f to %.2f um" $name [microns $x0] \
      [microns [lindex $span 0]] [microns [lindex $span 1]]]
    incr misplaced
  } elseif {$level > $max_level} {
    fail "pin $name on $layer, above $max_signal_layer"
    incr misplaced
  }
  if {$name eq $clock_entry_port} {
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set offset [microns [expr {abs(($y0 + $y1) / 2.0 - $middle)}]]
    if {$offset > 0.02 * [microns [$die dy]]} {
      fail [format "clock entry %s %.2f um from mid-height" $name $offset]
      incr misplaced
    }
  }
}
if {$misplaced == 0} {
  pass "$signal_pins signal pins: $stream_ports north and $output_ports south within the centre span, the rest west, $clock_entry_port at mid-height"
}

# Routing layers: signals up to Metal5, supply pins on TopMetal1, nothing above it
if {$max_signal_layer eq "Metal5" && [string match Metal?-Metal5 $signal_layers] && [string match Metal?-Metal5 $route_layers]} {
  pass "signal layers $signal_layers in placement, $route_layers in routing"
} else {
  fail "signal layers $signal_layers in placement, $route_layers in routing, top $max_signal_layer"
}
set above 0
set top_level [[[$block getTech] findLayer $stripe_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
        incr above
      }
    }
  }
}
if {$above == 0} {
  pass "no wire above $stripe_layer, no signal wire above $max_signal_layer"
} else {
  fail "$above wires above their top layer"
}

# Scan: every flip-flop a scan flip-flop, on exactly one chain of the right clock
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $::scan_masters}]
}

# Pins and ports that a net reaches through buffers and inverters
proc reached {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

# Port behind an input pin, through buffers, inverters and clock gates
proc source_port {iterm} {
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
    } elseif {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
          set iterm $input
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Spare flip-flops sit on tie cells and are held off the chains below.
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    continue
  } elseif {[dict exists $scan_flops $master]} {
    incr plain
  } elseif {$master in $scan_masters} {
    lappend flops $inst
  }
}
if {$plain == 0 && [llength $flops] > 0} {
  pass "[llength $flops] flip-flops, every one a scan flip-flop"
} else {
  fail "$plain plain flip-flops beside [llength $flops] scan flip-flops"
}

# Synchronizer first stages: a flip-flop whose output feeds only the data pin of the next one
foreach inst $flops {
  if {![regexp -nocase $sync_regex [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set data [lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SCD"} continue
    set iterm
  }]
  if {[llength $data] == 1 && [[lindex $data 0] getMTerm] ne "NULL" && [[[lindex $data 0] getMTerm] getName] eq "D"} {
    set second($inst) [[lindex $data 0] getInst]
  }
}

set chains [llength $scan_chain_clocks]
set chain_faults 0
foreach inst $flops {
  set chain_of($inst) -1
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [lindex $scan_chain_clocks $chain]
  set input [$block findBTerm "$scan_in_port\[$chain\]"]
  set output "$scan_out_port\[$chain\]"
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "chain $chain: no $scan_in_port\[$chain\]"
    incr chain_faults
    continue
  }
  set net [$input getNet]
  set length 0
  set previous ""
  set ended 0
  while {$length <= [llength $flops]} {
    lassign [reached $net] pins ports
    set next [lmap iterm $pins {
      if {[[$iterm getMTerm] getName] ne "SCD" || [[$iterm getInst] getMaster] eq "NULL"} continue
      $iterm getInst
    }]
    if {[llength $next] == 0} {
      set ended [expr {$output in $ports}]
      break
    }
    if {[llength $next] > 1} {
      fail "chain $chain forks after [expr {$previous eq "" ? "its input" : [$previous getName]}]"
      incr chain_faults
      break
    }
    set inst [lindex $next 0]
    if {![info exists chain_of($inst)] || $chain_of($inst) != -1} {
      fail "chain $chain reaches [$inst getName] again or a cell that is no scan flip-flop"
      incr chain_faults
      break
    }
    set chain_of($inst) $chain
    set root [source_port [$inst findITerm CLK]]
    if {$root ne $clock} {
      fail "chain $chain on $clock holds [$inst getName] clocked from '$root'"
      incr chain_faults
    }
    if {$previous ne "" && [info exists second($previous)] && $second($previous) ne $inst} {
      fail "chain $chain leaves synchronizer stage [$previous getName] for [$inst getName]"
      incr chain_faults
    }
    set previous $inst
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    fail "chain $chain does not end on $output"
    incr chain_faults
  } elseif {[info exists second($previous)]} {
    fail "chain $chain ends on synchronizer first stage [$previous getName]"
    incr chain_faults
  } else {
    puts "check: chain $chain on $clock, $length flip-flops"
  }
}
set unchained [llength [lmap inst $flops {if {$chain_of($inst) != -1} continue; set inst}]]
if {$unchained > 0} {
  fail "$unchained flip-flops on no chain"
} elseif {$chain_faults == 0} {
  pass "$chains chains cover every flip-flop, chain [lsearch $scan_chain_clocks reg_clk] on reg_clk, none ends on a synchronizer's first stage"
}

# Test enable: clock gates on scan_en, and scan_en buffered as a tree
set gates 0
set gate_faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  incr gates
  if {[source_port [$inst findITerm SCE]] ne $scan_enable_port} {
    fail "clock gate [$inst getName] has its test enable off $scan_enable_port"
    incr gate_faults
  }
}
set fanout [llength [lmap iterm [[[$block findBTerm $scan_enable_port] getNet] getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set iterm
}]]
if {$gate_faults == 0 && $fanout <= $max_port_fanout} {
  pass "$gates clock gates take their test enable from $scan_enable_port, whose port drives $fanout pins"
} elseif {$fanout > $max_port_fanout} {
  fail "$scan_enable_port drives $fanout pins with no buffer tree"
}

# Spare cells: the planned clusters in each column and tile and the status clusters, each with its planned mix, every
# logic input on a tie cell of its own cluster and no more tie cells than its pins need, diode pins and outputs open,
# fixed, within the cluster's radius, clear of the keep-outs, near every register, and every kind of the status mix
# near every status register
set units [$block getDbUnitsPerMicron]
set tiles {}
if {[info exists sram(0,ring)] && [info exists sram(1,ring)]} {
  set middle {}
  for {set engine 0} {$engine < $engines} {incr engine} {
    set box [$sram($engine,ring) getBBox]
    lappend middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  set width [expr {[lindex $middle 1] - [lindex $middle 0]}]
  lappend tiles [list west [$core xMin] [expr {[lindex $middle 0] - $width / 2}]]
  for {set engine 0} {$engine < $engines} {incr engine} {
    set x0 [expr {[lindex $middle $engine] - $width / 2}]
    if {$engine == $west_engines} {
      lappend tiles [list centre [lindex $tiles end 2] $x0]
    }
    lappend tiles [list engine$engine $x0 [expr {$x0 + $width}]]
  }
} else {
  fail "no ring SRAMs of engines 0 and 1 to find the tiles by"
}

# Keep-outs: SRAMs with their halo and pin registers, pin approaches, decision-loop regions
set spare_keepouts {}
set margin [expr {($macro_halo + $spare_clearance) * $units}]
foreach entry $srams {
  set box [[lindex $entry 0] getBBox]
  lappend spare_keepouts [list "SRAM [[lindex $entry 0] getName]" [expr {[$box xMin] - $margin}] \
    [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set clearance [expr {$spare_clearance * $units}]
set pin_spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_edge $bterm] edge x0 x1 y0 y1
  if {$edge in {west east}} {
    dict lappend pin_spans $edge $y0 $y1
  } elseif {$edge in {north south}} {
    dict lappend pin_spans $edge $x0 $x1
  }
}
dict for {edge span} $pin_spans {
  set low [expr {[tcl::mathfunc::min {*}$span] - $clearance}]
  set high [expr {[tcl::mathfunc::max {*}$span] + $clearance}]
  switch $edge {
    west { set keepout [list [$die xMin] $low [expr {[$core xMin] + $clearance}] $high] }
    east { set keepout [list [expr {[$core xMax] - $clearance}] $low [$die xMax] $high] }
    north { set keepout [list $low [expr {[$core yMax] - $clearance}] $high [$die yMax]] }
    south { set keepout [list $low [$die yMin] $high [expr {[$core yMin] + $clearance}]] }
  }
  lappend spare_keepouts [list "$edge pin approach" {*}$keepout]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend spare_keepouts [list "region [$region getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  if {[regexp "^${spare_prefix}(\[a-z0-9\]+)_(\[cs\])(\[0-9\]+)_" $name -> region type index]} {
    dict lappend clusters [list $region $type $index] $inst
  } else {
    fail "spare $name names no region and cluster"
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set planned_mixes [dict create c [dict create {*}$spare_mix] s [dict create {*}$spare_status_mix]]
set radius [expr {$spare_cluster_radius * $units}]
set totals [dict create]
set centroids {}
set region_counts [dict create]
set status_counts [dict create]
set status_clusters 0
set spare_faults 0
dict for {key cells} $clusters {
  lassign $key region type index
  set cluster ${spare_prefix}${region}_$type$index
  set planned_mix [dict get $planned_mixes $type]
  if {$type eq "c"} {
    dict incr region_counts $region
  } else {
    dict incr status_counts $region
    incr status_clusters
  }
  set mix [dict create]
  set ties 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    dict incr totals $master
    if {$master eq $spare_tie} {
      incr ties
    } else {
      dict incr mix $master
    }
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cx [expr {$sum_x / [llength $cells]}]
  set cy [expr {$sum_y / [llength $cells]}]
  lappend centroids [list $cluster $cx $cy]

  if {[lsort -stride 2 $mix] ne [lsort -stride 2 $planned_mix]} {
    fail "spare cluster $cluster holds [lsort -stride 2 $mix], not the planned mix"
    incr spare_faults
  }

  # Ties and pins
  set wiring 0
  set tied_pins 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set diode [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$diode} {
        if {$net ne "NULL"} {
          fail "spare diode [$inst getName] pin [$mterm getName] is on [$net getName], not open"
          incr wiring
        }
      } elseif {$master eq $spare_tie} {
        set loads [lmap load [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
          if {[[$load getMTerm] getIoType] ne "INPUT"} continue
          set load
        }]
        set strangers [lmap load $loads {
          if {[[$load getInst] getName] in [lmap cell $cells {$cell getName}]} continue
          set load
        }]
        if {[llength $loads] == 0 || [llength $loads] > $max_port_fanout || [llength $strangers] > 0 ||
            ($net ne "NULL" && [llength [$net getBTerms]] > 0)} {
          fail "spare tie [$inst getName] drives [llength $loads] pins, [llength $strangers] of them outside its cluster"
          incr wiring
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        incr tied_pins
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie ||
            [lsearch -exact $cells [$driver getInst]] < 0} {
          fail "spare [$inst getName] pin [$mterm getName] is not tied low in its cluster"
          incr wiring
        }
      } elseif {$net ne "NULL"} {
        fail "spare [$inst getName] output [$mterm getName] drives [$net getName]"
        incr wiring
      }
    }
  }
  set needed [expr {($tied_pins + $max_port_fanout - 1) / $max_port_fanout}]
  if {$ties != $needed} {
    fail "spare cluster $cluster holds $ties tie cells for $tied_pins pins, not $needed"
    incr wiring
  }
  incr spare_faults $wiring

  # Placement
  set tile [lsearch -inline -index 0 $tiles $region]
  if {$tile eq "" || $cx < [lindex $tile 1] || $cx >= [lindex $tile 2]} {
    fail [format "spare cluster %s centred at %.1f um, outside %s" $cluster [microns $cx] $region]
    incr spare_faults
  }
  set farthest 0.0
  foreach inst $cells {
    lassign [centre_of $inst] x y
    set farthest [expr {max($farthest, hypot($x - $cx, $y - $cy))}]
    if {![$inst isFixed]} {
      fail "spare [$inst getName] is [$inst getPlacementStatus], not fixed"
      incr spare_faults
    }
    set box [$inst getBBox]
    foreach keepout $spare_keepouts {
      if {[overlaps $box {*}[lrange $keepout 1 end]]} {
        fail "spare [$inst getName] lies in the keep-out of [lindex $keepout 0]"
        incr spare_faults
      }
    }
  }
  if {$farthest > $radius} {
    fail [format "spare cluster %s spreads %.1f um from its centre, over %.1f um" $cluster [microns $farthest] \
      $spare_cluster_radius]
    incr spare_faults
  }
}

# Clusters by region: a status cluster may stand in for a planned common cluster of its region
set planned 0
foreach tile $tiles {
  set region [lindex $tile 0]
  set want [dict get $spare_clusters [expr {[string match engine* $region] ? "engine" : $region}]]
  incr planned $want
  set have [expr {[dict exists $region_counts $region] ? [dict get $region_counts $region] : 0}]
  set standing [expr {[dict exists $status_counts $region] ? [dict get $status_counts $region] : 0}]
  if {$have > $want || $have + $standing < $want} {
    fail "$have common and $standing status spare clusters in $region, for $want planned"
    incr spare_faults
  }
}
if {[dict size $clusters] < $planned} {
  fail "[dict size $clusters] spare clusters, fewer than the $planned planned"
  incr spare_faults
}
if {$status_clusters > $spare_status_clusters_max} {
  fail "$status_clusters status clusters, over the $spare_status_clusters_max allowed"
  incr spare_faults
}

# Share of the pool: logic spares against the other cells, fill, taps and end caps aside
set logic_spares 0
set others 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  if {![string match ${spare_prefix}* [$inst getName]]} {
    incr others
  } elseif {[$master getName] ne $spare_tie && [$master getType] ne "CORE_ANTENNACELL"} {
    incr logic_spares
  }
}
set share [expr {$others == 0 ? 1.0 : double($logic_spares) / $others}]
if {$share > $spare_share} {
  fail [format "%d logic spares, %.2f %% of %d other cells, over %.0f %%" $logic_spares [expr {100 * $share}] $others \
    [expr {100 * $spare_share}]]
  incr spare_faults
}

# Spacing and reach
set spacing Inf
foreach one $centroids {
  foreach other $centroids {
    if {$one ne $other} {
      set spacing [expr {min($spacing, hypot([lindex $one 1] - [lindex $other 1], [lindex $one 2] - [lindex $other 2]))}]
    }
  }
}
if {$spacing < 2 * $radius} {
  fail [format "spare clusters %.1f um apart, closer than twice their radius" [microns $spacing]]
  incr spare_faults
}
set reach 0.0
set farthest_register ""
foreach inst $flops {
  lassign [centre_of $inst] x y
  set nearest Inf
  foreach centroid $centroids {
    set nearest [expr {min($nearest, abs($x - [lindex $centroid 1]) + abs($y - [lindex $centroid 2]))}]
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest_register [$inst getName]
  }
}
if {[llength $centroids] == 0 || $reach > $spare_reach * $units} {
  fail [format "register %s lies %.0f um from the nearest spare cluster, over %.0f um" $farthest_register \
    [microns $reach] $spare_reach]
  incr spare_faults
}

# Status reach: every status register within the bound of a spare of each kind, counted to the cell
set kind_cells [dict create]
dict for {key cells} $clusters {
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {$master in $spare_status_kinds} {
      dict lappend kind_cells $master [centre_of $inst]
    }
  }
}
set status_registers 0
set status_worst 0.0
set status_worst_case ""
set short 0
foreach inst $flops {
  set name [string map {\\ {}} [$inst getName]]
  set matched 0
  foreach pattern $spare_status_registers {
    if {[string match $pattern $name]} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    continue
  }
  incr status_registers
  lassign [centre_of $inst] x y
  foreach master $spare_status_kinds {
    set nearest Inf
    if {[dict exists $kind_cells $master]} {
      foreach point [dict get $kind_cells $master] {
        set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
      }
    }
    if {$nearest > $spare_status_reach * $units} {
      if {$short < 20} {
        fail [format "status register %s lies %s um from the nearest spare %s, over %.0f um" $name \
          [expr {$nearest eq "Inf" ? "Inf" : [format %.0f [microns $nearest]]}] $master $spare_status_reach]
      }
      incr short
    } elseif {$nearest > $status_worst} {
      set status_worst $nearest
      set status_worst_case "$name $master"
    }
  }
}
if {$status_registers == 0} {
  fail "no register matches $spare_status_registers"
  incr spare_faults
} elseif {$short > 0} {
  fail "$short status register and kind pairs beyond $spare_status_reach um"
  incr spare_faults
}

if {$spare_faults == 0} {
  pass [format "%d spare clusters (%s), %d cells: %s" [dict size $clusters] \
    [join [lmap tile $tiles {
      set region [lindex $tile 0]
      format "%s %d + %d" $region [expr {[dict exists $region_counts $region] ? [dict get $region_counts $region] : 0}] \
        [expr {[dict exists $status_counts $region] ? [dict get $status_counts $region] : 0}]
    }] ", "] \
    [tcl::mathop::+ {*}[dict values $totals]] [join [lmap {master count} [lsort -stride 2 $totals] {format "%d %s" $count $master}] ", "]]
  pass [format "spares tied low in their clusters at %d pins a tie at most, diode pins and outputs open, fixed, within %.0f um of their centres, clear of SRAMs, pin approaches and loop regions" \
    $max_port_fanout $spare_cluster_radius]
  pass [format "spare clusters at least %.0f um apart, every register within %.0f um of one (bound %.0f um, %s)" \
    [microns $spacing] [microns $reach] $spare_reach $farthest_register]
  pass [format "%d status clusters, every one of %d status registers within %.0f um of a spare of each of %d kinds (bound %.0f um, %s)" \
    $status_clusters $status_registers [microns $status_worst] [llength $spare_status_kinds] $spare_status_reach \
    $status_worst_case]
  pass [format "%d logic spares, %.2f %% of %d other cells (bound %.0f %%)" $logic_spares [expr {100 * $share}] $others \
    [expr {100 * $spare_share}]]
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all floorplan and scan targets met"
exit 0
