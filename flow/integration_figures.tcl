# Clock insertion delay of a routed database at one corner, timed with the sign-off run's parasitics

set level $::env(FIGURES_LEVEL)
set corner $::env(FIGURES_CORNER)
set database $::env(FIGURES_ODB)
set libraries $::env(FIGURES_LIBS)
set parasitics $::env(FIGURES_SPEF)
set constraints $::env(FIGURES_SDC)
set signed_period $::env(FIGURES_PERIOD)
set out $::env(FIGURES_OUT)

set_thread_count $::env(LAYOUT_THREADS)

# Inputs
# A missing file stops the session here, so that no figure is written without it.
if {[llength $libraries] == 0} {
  error "integration figures: no Liberty given for $level at $corner"
}
foreach {kind path} [list database $database SPEF $parasitics constraints $constraints] {
  if {![file isfile $path]} {
    error "integration figures: missing $kind $path"
  }
}
foreach path $libraries {
  if {![file isfile $path]} {
    error "integration figures: missing Liberty $path"
  }
}
if {![string is double -strict $signed_period]} {
  error "integration figures: no clk period of the sign-off run of $level given"
}

foreach path $libraries {
  read_liberty $path
}
read_db $database

# Liberty for every cell with signal pins
set unmapped {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    set signal_pins 0
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins > 0 && [sta::find_liberty_cell [$cell getName]] in {"" NULL}} {
      lappend unmapped [$cell getName]
    }
  }
}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $unmapped && $name ni $used} {
    lappend used $name
  }
}
if {[llength $used] > 0} {
  error "integration figures: no Liberty cell for [join $used {, }]"
}

set ::clock_tree_built 1
read_sdc $constraints

# Constraints of the level's own speed grade
# The SPEF and the database cannot tell a 7.14 ns run from a 6.25 ns one, so the period is held against the one that
# sign-off timed this level at.
set period [get_property [get_clocks clk] period]
if {abs($period - $signed_period) > 0.0005} {
  error "integration figures: $constraints clocks clk at [format %g $period] ns, but the sign-off run of $level at\
    $signed_period ns"
}

read_spef $parasitics

# Parasitics on every net that drives a load
# Inputs that the register map leaves unread and the open outputs of the spare cells drive nothing and so carry no
# parasitics.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set counted 0
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.} $line -> count kind]} {
    incr counted
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [regexp {^\[} $name]} {
    continue
  }
  set port [[ord::get_db_block] findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
    continue
  }
  set pin [[ord::get_db_block] findITerm $name]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    continue
  }

  # A tie cell whose loads a metal-only ECO took over drives a net with no load and no wire
  if {$pin ne "NULL" && [llength [[$pin getNet] getITerms]] == 1 && [llength [[$pin getNet] getBTerms]] == 0} {
    continue
  }
  lappend missing $name
}
if {$counted != 2} {
  error "integration figures: parasitic annotation report not understood"
}
if {[llength $missing] > 0} {
  error "integration figures: [llength $missing] drivers without parasitics in $parasitics, first [lindex $missing 0]"
}

# Decision loop, SRAM read and cross-strip paths, with the constraints' derates as sign-off times them
proc worst_path {label args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "integration figures: no $label path found"
  }
  set path [lindex $paths 0]
  puts $::channel [format "path\t%s\t%.4f\t%s\t%s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set channel [open $out w]
set loop_registers {}
foreach cell [all_registers -cells] {
  if {[regexp {/u_(mqdec|ctx_table|ctxsel)/} [get_full_name $cell]]} {
    lappend loop_registers $cell
  }
}
if {[llength $loop_registers] == 0} {
  error "integration figures: no decision loop register found"
}
worst_path loop -from $loop_registers -to $loop_registers
set read_pins [get_pins -hierarchical */A_DOUT*]
if {[llength $read_pins] == 0} {
  error "integration figures: no SRAM read pin found"
}
worst_path sram_read -through $read_pins

source [file join [file dirname [info script]] strip_paths.tcl]
foreach path_set [strip_path_sets] {
  worst_path {*}$path_set
}

# The constraints derate delays by 5% for on-chip variation. Insertion delay is given at the nominal delays, so that
# the chip can apply its own derate.
unset_timing_derate

# Arrival at the register clock pins
puts $channel "input\tdatabase\t$database"
puts $channel "input\tspef\t$parasitics"
puts $channel "input\tsdc\t$constraints"
foreach clock {clk reg_clk} {
  puts $channel [format "period\t%s\t%.4f" $clock [get_property [get_clocks $clock] period]]
}
foreach path $libraries {
  puts $channel "input\tliberty\t$path"
}

set timed 0
foreach clock {clk reg_clk} {
  set source [get_property [get_ports $clock] arrival_max_rise]
  set groups [dict create flops {} srams {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "integration figures: $clock has no arrival at [get_full_name $pin]"
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups srams [expr {$arrival - $source}]
    } else {
      dict lappend groups flops [expr {$arrival - $source}]
    }
    incr timed
  }
  if {[llength [dict get $groups flops]] == 0} {
    error "integration figures: $clock reaches no flip-flop"
  }
  dict for {kind values} $groups {
    if {[llength $values] == 0} {
      continue
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $channel [format "clock\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f" $clock $kind [llength $values] \
      [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
  }
}

# Every register on one of the two clocks, but for the spare flip-flops, whose clocks sit on tie cells
set registers 0
set tied 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {[string match sg13g2_tie* $driver]} {
    incr tied
  } else {
    incr registers
  }
}
if {$timed != $registers} {
  error "integration figures: $timed of $registers register clock pins are on clk or reg_clk"
}
puts $channel "registers\t$registers"
close $channel
puts "integration figures: $level $corner, $timed register clock pins timed, $tied on tie cells"
