# Replacement of the kit update's banned cells, shared by the ECO trial and the ECO

proc eco_arrival {inst pin} {
  # Taken at the net's driver, because the banned cell has no timing in the derived kit.
  # An input that is not timed counts as late, so it keeps the short path.
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return 1e9
  }
  set sta_pin ""
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [get_lib_cells -quiet [[$driver getMaster] getName]] ne ""} {
      set sta_pin [lindex [get_pins -quiet "[$driver getName]/[[$iterm getMTerm] getName]"] 0]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set sta_pin [lindex [get_ports -quiet [$bterm getName]] 0]
    }
  }
  if {$sta_pin eq ""} {
    return 1e9
  }
  set arrival -1e9
  foreach edge {rise fall} {
    set value [get_property $sta_pin arrival_max_$edge]
    if {[string is double -strict $value]} {
      set arrival [expr {max($arrival, $value)}]
    }
  }
  expr {$arrival == -1e9 ? 1e9 : $arrival}
}

proc eco_by_arrival {inst pins} {
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [eco_arrival $inst $pin] $pin]
  }
  lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}
}

proc eco_constant {net} {
  if {[$net getSigType] eq "GROUND"} {
    return 0
  }
  if {[$net getSigType] eq "POWER"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    switch -glob [[[$iterm getInst] getMaster] getName] {
      sg13g2_tielo { return 0 }
      sg13g2_tiehi { return 1 }
    }
  }
  return ""
}

proc eco_gate {inst suffix master_name connections} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: master $master_name is not in the LEF"
  }
  set gate [odb::dbInst_create $block $master "[$inst getName]_eco_$suffix"]
  if {$gate eq "NULL"} {
    error "ECO: cannot create [$inst getName]_eco_$suffix"
  }
  $gate setOrient [$inst getOrient]
  $gate setLocation {*}[$inst getLocation]
  $gate setPlacementStatus PLACED
  # A new cell joins the placement region or group of the cell that it replaces, or the
  # legalizer moves it out of the region, since no other cell may stand in a region's rows.
  if {[$inst getRegion] ne "NULL"} {
    [$inst getRegion] addInst $gate
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $gate
  }
  foreach {pin net} $connections {
    [$gate findITerm $pin] connect $net
  }
  return $gate
}

proc eco_net {inst suffix} {
  odb::dbNet_create [ord::get_db_block] "[$inst getName]_eco_net_$suffix"
}

proc replace_banned_cells {banned_file} {
  set block [ord::get_db_block]
  set stream [open $banned_file]
  set banned [split [string trim [read $stream]]]
  close $stream
  set replaced [dict create]
  set created {}
  set tristates [dict create]
  set ties {}

  set targets {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $banned [[$inst getMaster] getName]] >= 0} {
      lappend targets $inst
    }
  }

  # Arrivals are all read ahead of the first edit, because reading one from timing that an
  # edit made stale crashes the tool.
  sta::worst_slack -max
  set order [dict create]
  foreach inst $targets {
    switch -glob [[$inst getMaster] getName] {
      sg13g2_nand4_* - sg13g2_nor4_* { dict set order [$inst getName] [eco_by_arrival $inst {A B C D}] }
      sg13g2_mux4_* { dict set order [$inst getName] [eco_by_arrival $inst {S0 S1}] }
    }
  }

  # four-input gates
  foreach inst $targets {
    set master [[$inst getMaster] getName]
    set net [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set net [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    switch -glob $master {
      sg13g2_nand4_* - sg13g2_nor4_* {
        # The two earliest inputs take the extra stage.
        foreach pin {A B C D Y} {
          if {![dict exists $net $pin]} {
            error "ECO: [$inst getName] ($master) has pin $pin unconnected"
          }
        }
        lassign [dict get $order [$inst getName]] early1 early2 late1 late2
        set inner [eco_net $inst 0]
        if {[string match sg13g2_nand4_* $master]} {
          lassign {sg13g2_and2_1 sg13g2_nand3_1} first second
        } else {
          set first sg13g2_or2_1
          set second [string map {nor4 nor3} $master]
        }
        lappend created [eco_gate $inst 0 $first [list A [dict get $net $early1] B [dict get $net $early2] X $inner]]
        lappend created [eco_gate $inst 1 $second [list A [dict get $net $late2] B [dict get $net $late1] C $inner Y [dict get $net Y]]]
      }
      sg13g2_mux4_* {
        # The later select drives the output stage.
        foreach pin {A0 A1 A2 A3 S0 S1 X} {
          if {![dict exists $net $pin]} {
            error "ECO: [$inst getName] ($master) has pin $pin unconnected"
          }
        }
        lassign [dict get $order [$inst getName]] first_select last_select
        if {$first_select eq "S0"} {
          set pairs {{A0 A1} {A2 A3}}
        } else {
          set pairs {{A0 A2} {A1 A3}}
        }
        set inner {}
        foreach pair $pairs index {0 1} {
          set output [eco_net $inst $index]
          lappend inner $output
          lappend created [eco_gate $inst $index sg13g2_mux2_1 [list A0 [dict get $net [lindex $pair 0]] \
            A1 [dict get $net [lindex $pair 1]] S [dict get $net $first_select] X $output]]
        }
        lappend created [eco_gate $inst 2 sg13g2_mux2_1 [list A0 [lindex $inner 0] A1 [lindex $inner 1] \
          S [dict get $net $last_select] X [dict get $net X]]]
      }
      sg13g2_ebufn_* - sg13g2_einvn_* {
        if {![dict exists $net Z] || ![dict exists $net A] || ![dict exists $net TE_B]} {
          error "ECO: [$inst getName] ($master) has a pin unconnected"
        }
        dict lappend tristates [[dict get $net Z] getName] $inst
        dict incr replaced $master
        continue
      }
      default {
        error "ECO: no replacement for $master ([$inst getName])"
      }
    }
    dict incr replaced $master
    odb::dbInst_destroy $inst
  }

  # tristate drivers, by the net that they drive
  dict for {net_name drivers} $tristates {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
        error "ECO: $net_name has tristate and other drivers"
      }
    }
    if {[$net getBTermCount] > 0 && [llength $drivers] > 1} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
          error "ECO: tristate net $net_name reaches port [$bterm getName]"
        }
      }
    }
    set first [lindex $drivers 0]
    set enable [[$first findITerm TE_B] getNet]
    if {[llength $drivers] == 1 && [eco_constant $enable] eq "0"} {
      # Always enabled: a plain buffer or inverter of the same drive.
      set master [[$first getMaster] getName]
      set strength [lindex [split $master _] end]
      set cell [expr {[string match sg13g2_ebufn_* $master] ? "sg13g2_buf_$strength" : "sg13g2_inv_$strength"}]
      set output [expr {[string match sg13g2_ebufn_* $master] ? "X" : "Y"}]
      lappend created [eco_gate $first 0 $cell [list A [[$first findITerm A] getNet] $output $net]]
      lappend ties $enable
      odb::dbInst_destroy $first
      continue
    }

    # A bus becomes an AND-OR of its enabled drivers. Where no driver is enabled the
    # net reads 0 instead of floating.
    if {[llength $drivers] > 4} {
      error "ECO: $net_name has [llength $drivers] tristate drivers, at most 4 are handled"
    }
    set terms {}
    set index 0
    foreach driver $drivers {
      set data [[$driver findITerm A] getNet]
      set enable [[$driver findITerm TE_B] getNet]
      set term [expr {[llength $drivers] == 1 ? $net : [eco_net $first "term$index"]}]
      if {[string match sg13g2_ebufn_* [[$driver getMaster] getName]]} {
        lappend created [eco_gate $driver "term$index" sg13g2_nor2b_1 [list A $enable B_N $data Y $term]]
      } else {
        lappend created [eco_gate $driver "term$index" sg13g2_nor2_1 [list A $data B $enable Y $term]]
      }
      lappend terms $term
      lappend ties $enable
      incr index
    }
    if {[llength $terms] > 1} {
      set pins [lrange {A B C D} 0 [expr {[llength $terms] - 1}]]
      set connections {}
      foreach pin $pins term $terms {
        lappend connections $pin $term
      }
      lappend created [eco_gate $first "or" "sg13g2_or[llength $terms]_1" [concat $connections [list X $net]]]
    }
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
  }

  # tie cells left without loads
  foreach net [lsort -unique $ties] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] != 1 || [$net getBTermCount] != 0} {
      continue
    }
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }

  dict for {master count} $replaced {
    puts "ECO: replaced $count $master"
  }
  puts "ECO: [llength $created] cells added"
}
