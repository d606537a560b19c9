# Shared set-up and queries of the layout stages

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

set_thread_count $::env(LAYOUT_THREADS)

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(SRAM_LEF)
  foreach lib $::env(LAYOUT_SLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_timing {} {
  read_sdc $::env(LAYOUT_SDC)
  source $::env(RC_TCL)
  set_dont_use $::dont_use_cells
}

# Constraint gaps stop the flow: unclocked or unconstrained ends, loops, ports without a delay
proc check_constraints {report} {
  file mkdir [file dirname $report]
  check_setup -verbose > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set warnings {}
  foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> warning]} {
      dict set warnings $warning {}
    } elseif {[string trim $line] ne "" && [dict size $warnings] > 0} {
      dict lappend warnings $warning [string trim $line]
    }
  }
  set faults {}
  dict for {warning names} $warnings {
    set bounded [string match "*input ports missing set_input_delay*" $warning]
    if {[llength $names] == 0} {
      lappend faults $warning
    }
    foreach name $names {
      if {!$bounded || $name ni $::delay_bounded_inputs} {
        lappend faults "$warning $name"
      }
    }
  }
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "constraints: $fault"
    }
    error "constraints: [llength $faults] gaps, listed in $report"
  }
}

# Setup is repaired at the slow corner and hold at the fast one, so the stages from the clock tree on load both.
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(LAYOUT_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LAYOUT_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Wire estimates at the fast corner with sign-off's minimum RC there: the platform's capacitance of each layer and
# wire kind times its factor
proc fast_corner_estimates {} {
  set channel [open $::env(RC_TCL)]
  set lines [split [read $channel] \n]
  close $channel
  set scaled 0
  set form {^(set_layer_rc -layer \S+|set_wire_rc -signal|set_wire_rc -clock) -resistance (\S+) -capacitance (\S+)$}
  foreach line $lines {
    if {[regexp $form [string trim $line] -> command resistance capacitance]} {
      {*}$command -corner fast -resistance $resistance -capacitance [expr {$capacitance * $::env(RC_SCALE_min)}]
      incr scaled
    }
  }
  if {$scaled == 0} {
    error "fast corner estimates: no wire values found in $::env(RC_TCL)"
  }
}

proc load_stage {name {corners slow}} {
  if {$corners eq "both"} {
    read_corners
  } else {
    foreach lib $::env(LAYOUT_SLOW_LIBS) {
      read_liberty $lib
    }
  }
  read_db $::env(LAYOUT_DIR)/$name.odb
  read_timing
  if {$corners eq "both"} {
    fast_corner_estimates
  }
}

proc set_layout_layers {} {
  set_routing_layers -signal $::signal_layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc save_stage {name} {
  file mkdir $::env(LAYOUT_DIR)
  write_db $::env(LAYOUT_DIR)/$name.odb
  write_def $::env(LAYOUT_DIR)/$name.def
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Every SRAM as {instance engine role}, role ring or bitmap, sorted by engine
proc sram_list {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set name [$inst getName]
    if {![regexp $::engine_regex $name -> engine]} {
      error "SRAM $name names no engine"
    }
    if {[regexp $::ring_sram_regex $name]} {
      set role ring
    } elseif {[regexp $::bitmap_sram_regex $name]} {
      set role bitmap
    } else {
      error "SRAM $name is neither a ring nor a bitmap SRAM"
    }
    lappend result [list $inst $engine $role]
  }
  return [lsort -integer -index 1 $result]
}

# Instances below one unit of one engine, such as u_engine_2/u_mqdec
proc unit_regex {unit} {
  return "(^|\[./\])${unit}\[./\]"
}

proc engine_of {name} {
  if {[regexp $::engine_regex $name -> engine]} {
    return $engine
  }
  return -1
}

proc is_scan_flop {master} {
  return [expr {[lsearch -exact [dict values $::scan_flops] [$master getName]] >= 0}]
}

# Synchronizers as first stage -> second stage: a scan flip-flop on a synchronizer's path whose output feeds only
# the data pin of the next one
proc sync_pairs {} {
  set pairs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop [$inst getMaster]] || ![regexp -nocase $::sync_regex [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" &&
        [is_scan_flop [[[lindex $loads 0] getInst] getMaster]]} {
      dict set pairs $inst [[lindex $loads 0] getInst]
    }
  }
  return $pairs
}

# The centre column's span between the ring SRAMs that flank it, in microns
proc centre_span {} {
  set srams [sram_list]
  set engines [expr {[llength $srams] / 2}]
  set west_engines [expr {($engines + 1) / 2}]
  set left {}
  set right {}
  foreach entry $srams {
    lassign $entry inst engine role
    if {$role ne "ring"} {
      continue
    }
    set box [$inst getBBox]
    if {$engine == $west_engines - 1} {
      set left [microns [$box xMax]]
    }
    if {$engine == $west_engines} {
      set right [microns [$box xMin]]
    }
  }
  if {$left eq "" || $right eq ""} {
    error "centre column: flanking SRAMs of engines [expr {$west_engines - 1}] and $west_engines not found"
  }
  return [list $left $right]
}

# Buffers and inverters of the scan enable tree, from the port down to the scan flip-flops
proc scan_enable_tree {} {
  set pending [list [[[ord::get_db_block] findBTerm $::scan_enable_port] getNet]]
  set tree {}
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
        lappend tree $inst
        lappend pending [lindex $outputs 0]
      }
    }
  }
  return $tree
}

# A reset port's synchronizer as {bypass flops}: the flip-flops whose clears the port drives, and the one other cell
# on the port's net, the bypass multiplexer whose output carries the synchronized clears
proc reset_synchronizer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop [$inst getMaster]] && [[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend flops $inst
    } else {
      lappend others $inst
    }
  }
  if {[llength $others] != 1 || [llength $flops] == 0} {
    error "reset: $port drives [llength $flops] clears and [llength $others] other cells, not one bypass"
  }
  return [list [lindex $others 0] $flops]
}

# The west column, the engine tiles and the centre column from west to east, as {name x0 x1} in microns. Each
# engine's SRAMs stand in the middle of its tile, and the tiles of engines 0 and 1 abut.
proc layout_tiles {} {
  set core [[ord::get_db_block] getCoreArea]
  foreach entry [sram_list] {
    lassign $entry inst engine role
    if {$role eq "ring"} {
      set box [$inst getBBox]
      set middle($engine) [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set engines [array size middle]
  set west_engines [expr {($engines + 1) / 2}]
  set width [expr {$middle(1) - $middle(0)}]
  set tiles [list [list west [microns [$core xMin]] [expr {$middle(0) - $width / 2}]]]
  for {set engine 0} {$engine < $engines} {incr engine} {
    set x0 [expr {$middle($engine) - $width / 2}]
    if {$engine == $west_engines} {
      lappend tiles [list centre [lindex $tiles end 2] $x0]
    }
    lappend tiles [list engine$engine $x0 [expr {$x0 + $width}]]
  }
  return $tiles
}

proc is_spare {inst} {
  return [string match ${::spare_prefix}* [$inst getName]]
}
