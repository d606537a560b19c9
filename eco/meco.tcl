# Metal-only ECO on the kit-update database: a register write clears the stream-error flag and ERR_COUNT
set started [clock milliseconds]
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]
source $::env(LAYOUT_HOOKS)
set kit $::env(ECO_KIT)
set results $::env(MECO_RESULTS)
file mkdir $results
set_thread_count $::env(LAYOUT_THREADS)

proc stop {message} {
  error "MECO: $message"
}

# Derived kit at both corners
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_DIR)/lib/$::env(SRAM_MACRO)_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_DIR)/lib/$::env(SRAM_MACRO)_fast_1p32V_m55C.lib

# Signed-off database
# The incremental router needs the guides and pin access points that only the .odb keeps.
read_db $::env(MECO_DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $kit/setRC.tcl
set_routing_layers -signal $route_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set frozen [cell_state]

# Netlist queries
# Registers keep their RTL names, with the cell type that synthesis appends after a dollar sign. The database escapes
# the brackets of bit indices, which the index leaves out.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9_]*$} [$inst getName] -> name]} {
    dict lappend registers [string map {\\ {}} $name] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    stop "the netlist has no single register $name"
  }
  set inst [lindex [dict get $::registers $name] 0]
  if {[[$inst getMaster] getName] ni $::scan_flops} {
    stop "register $name is a [[$inst getMaster] getName], not one of the scan flip-flops"
  }
  return $inst
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    stop "the netlist has no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_place {net} {
  set iterm [driver $net]
  if {$iterm ne ""} {
    return [centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  stop "net [$net getName] has no driver"
}

# The net that a net copies through buffers and inverters, and whether the copy is inverted
proc value_root {net} {
  set inverted 0
  while {[set iterm [driver $net]] ne ""} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  list $net $inverted
}

# The net at the top of a tree: a clock gate's output, a reset synchronizer's or a port's net. The tree builder and
# the repairs use inverter pairs as well as buffers, so a net behind an odd number of inverters has no root of the
# same value and gives an empty name.
proc tree_root {net} {
  lassign [value_root $net] root inverted
  expr {$inverted ? "" : $root}
}

# Nets of the change's inputs, by register and instance name
set nets [dict create]
foreach name {request write reg_ack write_data[1] address[0] address[1] address[2] address[3] address[4] address[5]} {
  dict set nets $name [pin_net [register u_regs/$name] Q]
}

set launch_gate [instance u_cfg_sync/u_launch_gate.u_cell]
set capture_gate [instance u_cfg_sync/u_capture_gate.u_cell]
foreach gate [list $launch_gate $capture_gate] {
  if {[[$gate getMaster] getName] ne $clock_gate_master} {
    stop "[$gate getName] is a [[$gate getMaster] getName], not the clock gate $clock_gate_master"
  }
}
dict set nets launch_load [pin_net $launch_gate GATE]
dict set nets capture [pin_net $capture_gate GATE]

# The error flag's D input is error_seen | error_record in a two-input OR, where error_record is the flip-flop of the
# record stage, whose output may reach the OR through buffers and inverter pairs. The change reads the flip-flop's
# own output, which drives only the first of these cells and a scan link.
set error_seen [register u_distributor/error_seen]
set seen_gate [driver [pin_net $error_seen D]]
if {$seen_gate eq "" || ![string match sg13g2_or2_* [[[$seen_gate getInst] getMaster] getName]]} {
  stop "error_seen's D is not driven by a two-input OR"
}
set seen_inputs {}
foreach iterm [[$seen_gate getInst] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend seen_inputs [$iterm getNet]
  }
}
set record [lsearch -all -inline -not -exact $seen_inputs [pin_net $error_seen Q]]
if {[llength $seen_inputs] != 2 || [llength $record] != 1} {
  stop "error_seen's OR does not take error_seen's own Q and one other net"
}
set error_record [register u_distributor/error_record]
if {[value_root [lindex $record 0]] ne [list [pin_net $error_record Q] 0]} {
  stop "error_seen's OR takes [[lindex $record 0] getName], which is no copy of error_record's output"
}
dict set nets error_record [pin_net $error_record Q]

# Flip-flops whose D input the change takes over, and their D nets as the change finds them
set targets [dict create error_seen $error_seen]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set targets error_count\[$bit\] [register u_distributor/error_count\[$bit\]]
}
foreach bit {0 1} {
  dict set targets reg_rdata\[$bit\] [register u_regs/reg_rdata\[$bit\]]
}
dict for {name inst} $targets {
  dict set nets $name.d [pin_net $inst D]
}

# Clock and reset trees of the new flip-flops' neighbours
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "the block has no port $name"
  }
  return [$bterm getNet]
}

set round_written [register u_cfg_sync/written_in_round]
set held_enable [register u_cfg_sync/config_held_enable]
if {[tree_root [pin_net $held_enable CLK]] ne [pin_net $launch_gate GCLK]} {
  stop "config_held_enable is not clocked by the launch clock gate's tree"
}
if {[tree_root [pin_net $round_written CLK]] ne [port_net reg_clk]} {
  stop "written_in_round is not clocked by the ungated reg_clk tree"
}
if {[tree_root [pin_net $error_seen CLK]] ne [port_net clk]} {
  stop "error_seen is not clocked by the ungated clk tree"
}
set reg_reset [tree_root [pin_net [register u_regs/request] RESET_B]]
foreach inst [list $round_written $held_enable] {
  if {[tree_root [pin_net $inst RESET_B]] ne $reg_reset} {
    stop "[$inst getName] is not reset by the reg_rst_n tree of the register port"
  }
}
set core_reset [tree_root [pin_net [register u_cfg_sync/core_ready] RESET_B]]
if {$core_reset eq $reg_reset || [tree_root [pin_net $error_seen RESET_B]] ne $core_reset} {
  stop "error_seen is not reset by the rst_n tree of the crossing's core side"
}

# Spare cells
# The pool's cells are named spare_REGION_..., every input tied low and every output open until a change uses them.
# Each kind lists the cells that can take it, with one pin for each of the function's inputs in order, and a dash
# where that cell leaves the input out. An AND can also be taken from a mux with A0 left on its tie and the select as
# second input, because the pool holds only three two-input ANDs a cluster. The AND with one inverted input takes the
# clear itself on a nor2b and its complement on an AND.
set kinds {
  and2   {{sg13g2_and2_1 A B} {sg13g2_mux2_1 A1 S}}
  andnot {{sg13g2_nor2b_1 B_N - A} {sg13g2_and2_1 A B -} {sg13g2_mux2_1 A1 S -}}
  nand2  {{sg13g2_nand2_1 A B}}
  nor2   {{sg13g2_nor2_1 A B}}
  or2    {{sg13g2_or2_1 A B}}
  xor2   {{sg13g2_xor2_1 A B}}
  inv    {{sg13g2_inv_1 A}}
  buf    {{sg13g2_buf_4 A} {sg13g2_buf_2 A}}
  a21o   {{sg13g2_a21o_1 A1 A2 B1}}
  mux2   {{sg13g2_mux2_1 A0 A1 S}}
  flop   {{sg13g2_sdfrbpq_1 D CLK RESET_B}}
}

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  expr {$source ne "" && [[[$source getInst] getMaster] getName] eq "sg13g2_tielo"}
}

set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_tielo"} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
    if {[$iterm isInputSignal] && ![tied $iterm]} {
      set open 0
    }
  }
  if {$open} {
    lappend free $inst
  }
}
puts "MECO: [llength $free] free spare cells"

# The change in spare cells
# Each row is a unit, a function, its kind, the signals on its inputs in the kind's order, and the register whose D
# input it takes over (the register's old D net is then NAME.d). The function's output net is UNIT/FUNCTION, so that
# the new flip-flops' nets carry their RTL names. Signals are the nets found above, the functions' outputs, and
# clock:REG or reset:REG for a leaf of REG's clock or reset tree. Each row is placed on the nearest free spare to the
# pins it joins that are placed before it, so the list runs from the fixed ends inwards. A row without a target whose
# readers are all placed without it is left out, as the clear's copy is when no nor2b is taken.
#
# The distributor's registers come first. On the clear the flag takes fire | fire_last, which is the OR of their sum's
# two bits, count bit 0 takes fire ^ fire_last, bit 1 fire & fire_last, and the other bits D & !clear, where fire is the
# record stage's error_record, one cycle behind the parser. Only error_fire_last, the XOR and the AND read error_record,
# because its net and buffers already drive the enables of the error registers. Two buffers share the clear's complement
# among the ANDs of bits 2 to 15, and a third copies the clear for the nor2b cells among them. Then the crossing's three
# flip-flops: core_error_clear, which registers capture & config_held_clear on the ungated core clock beside the error
# registers, config_held_clear in the launch register and clear_pending on reg_clk. Last the register port: select is an
# access with the address at 0 or 4, which reads ID when write and address bit 2 are low and requests a clear on a write
# of 1 to bit 1 of STATUS. An ID read forces bit 1 of the read data high and bit 0 low, so the version reads 2.
set changes {
  u_distributor error_seen_next     mux2   {error_seen.d cleared_seen core_error_clear}                      error_seen
  u_distributor count_0             mux2   {error_count[0].d fire_odd core_error_clear}                      error_count[0]
  u_distributor count_1             mux2   {error_count[1].d fire_both core_error_clear}                     error_count[1]
  u_distributor count_2             andnot {error_count[2].d error_clear_n_low error_clear_copy}              error_count[2]
  u_distributor count_3             andnot {error_count[3].d error_clear_n_low error_clear_copy}              error_count[3]
  u_distributor count_4             andnot {error_count[4].d error_clear_n_low error_clear_copy}              error_count[4]
  u_distributor count_5             andnot {error_count[5].d error_clear_n_low error_clear_copy}              error_count[5]
  u_distributor count_6             andnot {error_count[6].d error_clear_n_low error_clear_copy}              error_count[6]
  u_distributor count_7             andnot {error_count[7].d error_clear_n_low error_clear_copy}              error_count[7]
  u_distributor count_8             andnot {error_count[8].d error_clear_n_low error_clear_copy}              error_count[8]
  u_distributor count_9             andnot {error_count[9].d error_clear_n_high error_clear_copy}             error_count[9]
  u_distributor count_10            andnot {error_count[10].d error_clear_n_high error_clear_copy}            error_count[10]
  u_distributor count_11            andnot {error_count[11].d error_clear_n_high error_clear_copy}            error_count[11]
  u_distributor count_12            andnot {error_count[12].d error_clear_n_high error_clear_copy}            error_count[12]
  u_distributor count_13            andnot {error_count[13].d error_clear_n_high error_clear_copy}            error_count[13]
  u_distributor count_14            andnot {error_count[14].d error_clear_n_high error_clear_copy}            error_count[14]
  u_distributor count_15            andnot {error_count[15].d error_clear_n_high error_clear_copy}            error_count[15]
  u_distributor cleared_seen        or2    {fire_odd fire_both}                                              -
  u_distributor fire_odd            xor2   {error_record error_fire_last}                                    -
  u_distributor fire_both           and2   {error_record error_fire_last}                                    -
  u_distributor error_fire_last     flop   {error_record clock:u_distributor/error_seen reset:u_distributor/error_seen} -
  u_distributor error_clear_copy    buf    {core_error_clear}                                                -
  u_distributor error_clear_n_low   buf    {error_clear_n}                                                   -
  u_distributor error_clear_n_high  buf    {error_clear_n}                                                   -
  u_distributor error_clear_n       inv    {core_error_clear}                                                -
  u_cfg_sync    core_error_clear    flop   {capture_clear clock:u_distributor/error_seen reset:u_distributor/error_seen} -
  u_cfg_sync    capture_clear       and2   {capture config_held_clear}                                       -
  u_cfg_sync    config_held_clear   flop   {clear_pending clock:u_cfg_sync/config_held_enable reset:u_cfg_sync/config_held_enable} -
  u_cfg_sync    clear_pending       flop   {clear_pending_next clock:u_cfg_sync/written_in_round reset:u_cfg_sync/written_in_round} -
  u_cfg_sync    clear_pending_next  a21o   {clear_pending launch_idle status_clear}                          -
  u_cfg_sync    launch_idle         inv    {launch_load}                                                     -
  u_regs        id_read_one         a21o   {select id_address reg_rdata[1].d}                                reg_rdata[1]
  u_regs        id_read_zero        and2   {reg_rdata[0].d id_read_n}                                        reg_rdata[0]
  u_regs        id_read_n           nand2  {select id_address}                                               -
  u_regs        status_clear        nor2   {status_address_n write_one_n}                                    -
  u_regs        status_address_n    nand2  {select address[2]}                                               -
  u_regs        write_one_n         nand2  {write write_data[1]}                                             -
  u_regs        id_address          nor2   {address[2] write}                                                -
  u_regs        select              and2   {access_high_zero address_low_zero}                               -
  u_regs        access_high_zero    and2   {request high_ack_zero}                                           -
  u_regs        high_ack_zero       nor2   {address[5] reg_ack}                                              -
  u_regs        address_low_zero    nor2   {address_low address_middle}                                      -
  u_regs        address_low         or2    {address[0] address[1]}                                           -
  u_regs        address_middle      or2    {address[3] address[4]}                                           -
}

set functions [dict create]
foreach {unit name kind inputs target} $changes {
  if {![dict exists $kinds $kind]} {
    stop "function $name has the unknown kind $kind"
  }
  foreach option [dict get $kinds $kind] {
    if {[llength $option] != [llength $inputs] + 1} {
      stop "function $name has [llength $inputs] inputs, and its kind's [lindex $option 0] takes [llength $option] - 1"
    }
  }
  dict set functions $name [list $unit $kind $inputs $target]
}
foreach {unit name kind inputs target} $changes {
  foreach signal $inputs {
    if {![dict exists $functions $signal] && ![dict exists $nets $signal] && ![regexp {^(clock|reset):} $signal]} {
      stop "function $name reads $signal, which is neither a found net nor a function"
    }
  }
}

# Spare choice
# The rows that take over a D input go first, tightest setup slack at slow first, so that the nearest spares serve the
# registers with the least time to spare. The slack is read on the start database's extracted wires. Rows that one
# master alone can take go before those that others can take too, so that ANDs made of muxes do not use up the muxes
# near the registers.
extract_parasitics -ext_model_file $kit/rcx_patterns_max.rules
write_spef $results/start_slow.spef
read_spef -corner slow $results/start_slow.spef
set taking {}
set order {}
foreach {unit name kind inputs target} $changes {
  if {$target eq "-"} {
    lappend order $name
    continue
  }
  set pin [get_pins [[dict get $targets $target] getName]/D]
  set paths [find_timing_paths -to $pin -path_delay max -scenes slow]
  if {[llength $paths] == 0} {
    stop "$target's D input is not timed"
  }
  lappend taking [list [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]] \
    [llength [dict get $kinds $kind]] $name]
}
set taking [lsort -integer -index 1 [lsort -real -index 0 $taking]]
set order [concat [lmap entry $taking {lindex $entry 2}] $order]

# Leaf nets of the clock, reset and scan enable trees
# A leaf here feeds only the same pin of flip-flops, so a clock leaf that also clocks a clock gate is never taken. A
# leaf counts only with its root's polarity. The Liberty fanout limit of 8 binds the leaves as it binds every net.
set fanout_limit 8
set leaves [dict create CLK {} RESET_B {} SCE {}]
set roots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_flops || [string match spare_* [$inst getName]]} {
    continue
  }
  foreach pin {CLK RESET_B SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [dict exists $roots $net]} {
      continue
    }
    set flops_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne $pin ||
          [[[$iterm getInst] getMaster] getName] ni $scan_flops)} {
        set flops_only 0
      }
    }
    dict set roots $net [tree_root $net]
    if {$flops_only} {
      dict lappend leaves $pin $net
    }
  }
}

# The nearest leaf of a tree that has room for one more pin; the loads before the change are kept for the report.
set leaf_before [dict create]
proc leaf {pin root spare} {
  lassign [centre $spare] x y
  set best ""
  foreach net [dict get $::leaves $pin] {
    if {[dict get $::roots $net] ne $root || [loads $net] >= $::fanout_limit} {
      continue
    }
    lassign [net_place $net] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop "no $pin leaf of the tree of [$root getName] has room"
  }
  if {![dict exists $::leaf_before $best]} {
    dict set ::leaf_before $best [loads $best]
  }
  return $best
}

# The net of a found signal's tree of buffers and inverters nearest to a spare that carries the same value and has
# room for one more load under the fanout limit, so that a new load goes to another copy instead of over the limit
proc with_room {net spare} {
  if {[loads $net] < $::fanout_limit} {
    return $net
  }
  lassign [value_root $net] root polarity
  set tree [list [list $root 0]]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] member inverted
    foreach iterm [$member getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree [list [$output getNet] [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]]
        }
      }
    }
  }
  lassign [centre $spare] x y
  set best ""
  foreach entry $tree {
    lassign $entry candidate inverted
    if {$inverted != $polarity || [loads $candidate] >= $::fanout_limit || [llength [$candidate getBTerms]] > 0} {
      continue
    }
    lassign [net_place $candidate] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop "[$net getName] has [loads $net] loads, and no copy of it has room for [$spare getName]"
  }
  puts [format "MECO: [$spare getName] reads [$best getName] (%d loads), a copy of [$net getName] (%d loads)" \
    [loads $best] [loads $net]]
  return $best
}

# Spare per function
# Every option of a row's kind is weighed on the same spot, and a function's output takes at most the fanout limit
# of readers, so that the nor2b cells fall back to ANDs once the clear's copy is full.
set readers [dict map {name function} $functions {list}]
foreach {unit name kind inputs target} $changes {
  foreach signal $inputs {
    if {[dict exists $functions $signal]} {
      dict lappend readers $signal $name
    }
  }
}
set done {}
set picked [dict create]
set chosen [dict create]
set users [dict create]
set report [dict create]
foreach name $order {
  lassign [dict get $functions $name] unit kind inputs target
  if {$target eq "-" && ![dict exists $users $name] &&
      [llength [lmap reader [dict get $readers $name] {if {$reader in $done} continue; set reader}]] == 0} {
    lappend done $name
    continue
  }
  lappend done $name
  set points {}
  foreach signal $inputs {
    if {[dict exists $picked $signal]} {
      lappend points [centre [dict get $picked $signal]]
    } elseif {[regexp {^(clock|reset):(.*)$} $signal -> tree neighbour]} {
      lappend points [centre [register $neighbour]]
    } elseif {[dict exists $nets $signal]} {
      lappend points [net_place [dict get $nets $signal]]
    }
  }
  if {$target ne "-"} {
    lappend points [centre [dict get $targets $target]]
  }
  if {[dict exists $users $name]} {
    foreach user [dict get $users $name] {
      lappend points [centre [dict get $picked $user]]
    }
  }
  if {[llength $points] == 0} {
    stop "no pin of $name is placed yet: list it after a function that it joins"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  set options {}
  foreach option [dict get $kinds $kind] {
    set full 0
    foreach pin [lrange $option 1 end] signal $inputs {
      if {$pin ne "-" && [dict exists $functions $signal] && [dict exists $users $signal] &&
          [llength [dict get $users $signal]] >= $fanout_limit} {
        set full 1
      }
    }
    if {!$full} {
      dict set options [lindex $option 0] [lrange $option 1 end]
    }
  }
  set best ""
  foreach inst $free {
    if {![dict exists $options [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop "no free spare left for $name ($kind)"
  }
  set pins [dict get $options [[$best getMaster] getName]]
  dict set picked $name $best
  dict set chosen $name $pins
  foreach pin $pins signal $inputs {
    if {$pin ne "-" && [dict exists $functions $signal]} {
      dict lappend users $signal $name
    }
  }
  set free [lsearch -all -inline -not -exact $free $best]
  regexp {^spare_([^_]+)_} [$best getName] -> region
  dict set report $name [list $name [$best getName] $kind [[$best getMaster] getName] $region \
    [expr {$best_distance / 1000.0}]]
}
set used [lmap {unit name kind inputs target} $changes {
  if {![dict exists $picked $name]} continue
  list $unit $name $kind $inputs $target
}]
set used [concat {*}$used]

puts "MECO: function            spare                               kind   type              region   distance"
foreach {unit name kind inputs target} $changes {
  if {[dict exists $report $name]} {
    puts [format "MECO: %-19s %-35s %-6s %-17s %-8s %6.1f um" {*}[dict get $report $name]]
  } else {
    puts [format "MECO: %-19s not needed, no reader" $name]
  }
}
set spare_counts [dict create]
foreach row [dict values $report] {
  dict incr spare_counts "[lindex $row 4] [lindex $row 3]"
}
foreach key [lsort [dict keys $spare_counts]] {
  puts "MECO: spares used in region $key: [dict get $spare_counts $key]"
}

# Rewiring
# The spares, their tie nets and the reset tree are dont_touch, which also bars changes to their pins, so it is lifted
# while a pin moves.
global_route -start_incremental
set touched {}
set outputs [dict create]
foreach {unit name kind inputs target} $used {
  set net_name $unit/$name
  if {[$block findNet $net_name] ne "NULL"} {
    stop "net $net_name exists already"
  }
  dict set outputs $name [odb::dbNet_create $block $net_name]
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set pair [expr {$old eq "NULL" ? [list $net] : [list $old $net]}]
  set held [lmap member $pair {$member isDoNotTouch}]
  foreach member $pair {
    $member setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach member $pair state $held {
    $member setDoNotTouch $state
  }
  lappend ::touched {*}$pair
}

foreach {unit name kind inputs target} $used {
  set spare [dict get $picked $name]
  set held [$spare isDoNotTouch]
  $spare setDoNotTouch 0
  foreach pin [dict get $chosen $name] signal $inputs {
    if {$pin eq "-"} {
      continue
    } elseif {[dict exists $functions $signal]} {
      set net [dict get $outputs $signal]
    } elseif {[regexp {^clock:(.*)$} $signal -> neighbour]} {
      set net [leaf CLK [tree_root [pin_net [register $neighbour] CLK]] $spare]
    } elseif {[regexp {^reset:(.*)$} $signal -> neighbour]} {
      set net [leaf RESET_B [tree_root [pin_net [register $neighbour] RESET_B]] $spare]
    } else {
      set net [with_room [dict get $nets $signal] $spare]
    }
    join_pin $spare $pin $net
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      join_pin $spare [[$iterm getMTerm] getName] [dict get $outputs $name]
    }
  }
  if {$target ne "-"} {
    join_pin [dict get $targets $target] D [dict get $outputs $name]
  }
  $spare setDoNotTouch $held
}

# Scan chains
# Each new flip-flop goes into a chain of its clock behind the nearest chain flip-flop whose successor reads its Q
# directly. A link into a synchronizer's second stage is never cut, and no chain's last flip-flop changes.
proc clock_port {net} {
  while {1} {
    set net [tree_root $net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set iterm [driver $net]
    if {$iterm eq "" || [[[$iterm getInst] getMaster] getName] ne $::clock_gate_master} {
      stop "clock net [$net getName] reaches neither a port nor a clock gate"
    }
    set net [pin_net [$iterm getInst] CLK]
  }
}

set chains {}
set stream [open $::env(MECO_CHAINS)]
foreach line [split [read $stream] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    lappend chains [list $index $clock {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lset chains end 2 end+1 $name
  } elseif {[string trim $line] ne ""} {
    stop "$::env(MECO_CHAINS): unparsed line '$line'"
  }
}
close $stream
if {[llength $chains] == 0} {
  stop "$::env(MECO_CHAINS) lists no chain"
}

set scan_enable [port_net $scan_enable_port]
set stitched [dict create]
foreach {unit name kind inputs target} $used {
  if {$kind ne "flop"} {
    continue
  }
  set spare [dict get $picked $name]
  set clock [clock_port [pin_net $spare CLK]]
  lassign [centre $spare] x y
  set best ""
  foreach chain $chains {
    lassign $chain index chain_clock members
    if {$chain_clock ne $clock} {
      continue
    }
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set previous [instance [lindex $members $position]]
      set next [instance [lindex $members $position+1]]
      set link [pin_net $previous Q]
      if {[pin_net $next SCD] ne $link || [pin_net $next D] eq $link} {
        continue
      }
      lassign [centre $previous] previous_x previous_y
      set distance [expr {abs($previous_x - $x) + abs($previous_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list [lsearch -exact $chains $chain] $position $previous $next]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    stop "no chain on $clock has a direct link to take $name"
  }
  lassign $best chain_position position previous next
  set held [$spare isDoNotTouch]
  $spare setDoNotTouch 0
  join_pin $spare SCD [pin_net $previous Q]
  join_pin $next SCD [dict get $outputs $name]
  join_pin $spare SCE [leaf SCE $scan_enable $spare]
  $spare setDoNotTouch $held
  set members [linsert [lindex $chains $chain_position 2] $position+1 [$spare getName]]
  lset chains $chain_position 2 $members
  dict set stitched $name $chain_position
  puts [format "MECO: %s into chain %d on %s after %s (%.1f um), before %s" $name [lindex $chains $chain_position 0] \
    $clock [$previous getName] [expr {$best_distance / 1000.0}] [$next getName]]
}

set stream [open $results/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock members
  puts $stream "chain $index $clock [llength $members]"
  foreach member $members {
    puts $stream "  $member"
  }
}
close $stream

# Wired as listed
# Each used spare keeps on its tie only the inputs that its function leaves low, and every touched net stays within the
# fanout limit.
foreach {unit name kind inputs target} $used {
  set spare [dict get $picked $name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      stop "[$spare getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[loads $net] > $fanout_limit} {
    stop "net [$net getName] has [loads $net] loads after the change"
  }
  if {[loads $net] > 0 && [driver $net] eq "" && [llength [$net getBTerms]] == 0} {
    stop "net [$net getName] has no driver after the change"
  }
}
foreach {unit name kind inputs target} $used {
  if {$kind ne "flop"} {
    continue
  }
  set spare [dict get $picked $name]
  set line "MECO: $name on [$spare getName], leaves"
  foreach pin {CLK RESET_B SCE} {
    set net [pin_net $spare $pin]
    if {[tied [$spare findITerm $pin]] || ![dict exists $leaf_before $net]} {
      stop "[$spare getName]/$pin is not on a leaf of its tree"
    }
    append line [format " %s %s (%d loads, %d after)" $pin [$net getName] [dict get $leaf_before $net] [loads $net]]
  }
  puts $line
}

# Incremental routing of the touched nets
set rerouted {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[loads $net] > 0} {
    lappend rerouted [$net getName]
  }
}
set stream [open $results/rerouted_nets.txt w]
puts $stream [join $rerouted \n]
close $stream
puts "MECO: [llength $rerouted] nets rerouted: [join $rerouted { }]"

set_thread_count $::env(ROUTE_THREADS)
global_route -end_incremental
route_metal_only $results/meco_drc.rpt
set violations [drt::detailed_route_num_drvs]

# Routing and antenna checks
# An empty report means no marker; any other report must name each marker's type.
drt::check_drc -output_file $results/meco_check_drc.rpt
set stream [open $results/meco_check_drc.rpt]
set text [read $stream]
close $stream
set markers [regexp -all {violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  stop "$results/meco_check_drc.rpt holds no marker that could be read"
}
set antenna_nets [check_antennas -report_file $results/meco_antennas.rpt]
puts "MECO: $violations router violations, $markers DRC markers, $antenna_nets antenna violations"

# Cells as frozen
set moved {}
set now [cell_state]
dict for {name state} $frozen {
  if {![dict exists $now $name]} {
    lappend moved "$name removed"
  } elseif {[dict get $now $name] ne $state} {
    lappend moved "$name [dict get $now $name], was $state"
  }
}
dict for {name state} $now {
  if {![dict exists $frozen $name]} {
    lappend moved "$name added"
  }
}
puts "MECO: [dict size $now] cells, [llength $moved] moved, added, removed or resized"
if {[llength $moved] > 0} {
  stop "cells changed: [join [lrange $moved 0 9] {; }]"
}

# The database and DEF are written before extraction, as in the frozen flow.
write_db $results/meco.odb
write_def $results/meco.def
write_verilog $results/meco.v

# Timing with the derived extraction rules: maximum RC at slow, minimum RC at fast
# The constraints are read again because their crossing exceptions list the registers of each clock, which now include
# the new flip-flops.
set_thread_count $::env(LAYOUT_THREADS)
read_sdc $::env(ECO_SDC)
foreach {corner rules} [list slow $kit/rcx_patterns_max.rules fast $kit/rcx_patterns_min.rules] {
  extract_parasitics -ext_model_file $rules
  write_spef $results/meco_$corner.spef
  read_spef -corner $corner $results/meco_$corner.spef
}

# A new path runs through a used spare's output, or starts at a new flip-flop. Paths from config_held_clear only cross
# to the core clock, where the constraints check no hold, so a missing hold path reads as none.
proc new_path_slack {name delay scene} {
  set spare [dict get $::picked $name]
  if {[lindex [dict get $::functions $name] 1] eq "flop"} {
    set paths [find_timing_paths -from [get_cells [$spare getName]] -path_delay $delay -scenes $scene]
  } else {
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [[$iterm getMTerm] getName]
      }
    }
    set paths [find_timing_paths -through [get_pins [$spare getName]/$output] -path_delay $delay -scenes $scene]
  }
  if {[llength $paths] > 0} {
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  }
  if {$delay eq "max"} {
    stop "no timed path through $name ([$spare getName])"
  }
  return ""
}

proc new_paths {label verbose} {
  set worst [dict create]
  foreach {unit name kind inputs target} $::used {
    set slacks {}
    foreach {delay scene} {max slow max fast min slow min fast} {
      set slack [new_path_slack $name $delay $scene]
      if {$slack eq ""} {
        lappend slacks "   none"
        continue
      }
      lappend slacks [format %7.3f $slack]
      if {![dict exists $worst $delay$scene] || $slack < [dict get $worst $delay$scene]} {
        dict set worst $delay$scene $slack
      }
    }
    if {$verbose} {
      puts [format "MECO: %s %-19s setup %s %s, hold %s %s ns (slow, fast)" $label $name {*}$slacks]
    }
  }
  puts [format "MECO: %s new paths, worst: setup %.3f ns at slow, %.3f ns at fast, hold %.3f ns at slow, %.3f ns at fast" \
    $label [dict get $worst maxslow] [dict get $worst maxfast] [dict get $worst minslow] [dict get $worst minfast]]
  return [tcl::mathfunc::min {*}[dict values $worst]]
}

# Hold at fast of every path that starts or ends at a new flip-flop, one line for each
proc flop_hold {label} {
  set worst ""
  foreach {unit name kind inputs target} $::used {
    if {$kind ne "flop"} {
      continue
    }
    set cell [get_cells [[dict get $::picked $name] getName]]
    foreach side {-from -to} {
      set paths [find_timing_paths $side $cell -path_delay min -scenes fast -group_path_count 100 \
        -endpoint_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        puts [format "MECO: %s hold at fast %7.3f ns %s -> %s" $label $slack \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

set functional [new_paths functional 1]
set functional_flops [flop_hold functional]

# New flip-flops against the nearest existing flip-flop of the same clock tree
foreach {unit name kind inputs target} $used {
  if {$kind ne "flop"} {
    continue
  }
  set spare [dict get $picked $name]
  set root [tree_root [pin_net $spare CLK]]
  lassign [centre $spare] x y
  set nearest ""
  foreach insts [dict values $registers] {
    foreach inst $insts {
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [dict get $roots [$iterm getNet]] ne $root} {
        continue
      }
      lassign [centre $inst] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
  }
  set new_clock [get_pins [$spare getName]/CLK]
  set old_clock [get_pins [$nearest getName]/CLK]
  puts [format "MECO: %s clock arrival %.3f ns at slow, %.3f ns at fast, nearest %s (%.1f um) %.3f and %.3f ns" \
    $name [get_property $new_clock arrival_max_rise] [get_property $new_clock arrival_min_rise] [$nearest getName] \
    [expr {$nearest_distance / 1000.0}] [get_property $old_clock arrival_max_rise] [get_property $old_clock arrival_min_rise]]
  report_checks -from [get_cells [$spare getName]] -path_delay max -scenes slow -digits 3
  report_checks -to [get_pins [$spare getName]/D] -path_delay min -scenes fast -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
puts [format "MECO: functional mode, whole block: %d slew, %d capacitance and %d fanout violations" {*}$electrical]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "MECO: functional mode, whole block: setup %.3f ns, hold %.3f ns" $setup $hold]

# Shift mode, with the new chain links on their own
read_sdc $::env(ECO_SHIFT_SDC)
set shift [new_paths shift 0]
set shift_flops [flop_hold shift]
set links {}
dict for {name chain_position} $stitched {
  set spare [dict get $picked $name]
  lassign [lindex $chains $chain_position] chain clock members
  set position [lsearch -exact $members [$spare getName]]
  set previous [instance [lindex $members $position-1]]
  set next [instance [lindex $members $position+1]]
  foreach {from to} [list $previous $spare $spare $next] {
    set slacks {}
    foreach {delay scene} {max slow max fast min slow min fast} {
      set paths [find_timing_paths -from [get_cells [$from getName]] -to [get_pins [$to getName]/SCD] \
        -path_delay $delay -scenes $scene]
      if {[llength $paths] == 0} {
        stop "the chain link [$from getName] -> [$to getName] is not timed in shift mode"
      }
      set slack [get_property [lindex $paths 0] slack]
      lappend slacks [format %7.3f $slack]
      lappend links $slack
    }
    puts [format "MECO: chain %d link %s -> %s setup %s %s, hold %s %s ns (slow, fast)" $chain [$from getName] \
      [$to getName] {*}$slacks]
  }
}
report_checks -to [get_pins [[dict get $picked core_error_clear] getName]/SCD] -path_delay min -scenes fast -digits 3
set shift_setup [sta::worst_slack -max]
set shift_hold [sta::worst_slack -min]
puts [format "MECO: shift mode, whole block: setup %.3f ns, hold %.3f ns" $shift_setup $shift_hold]
read_sdc $::env(ECO_SDC)

# Antenna violations left after the bridges would need diodes, which a metal-only change cannot add.
if {$violations > 0 || $markers > 0 || $antenna_nets > 0} {
  stop "routing not clean: $violations router violations, $markers DRC markers, $antenna_nets antenna violations, see $results"
}
set worst [tcl::mathfunc::min $functional $shift $setup $hold $shift_setup $shift_hold {*}$links \
  {*}[concat $functional_flops $shift_flops]]
if {$worst < 0} {
  stop "timing not met, see the MECO lines above"
}
if {[tcl::mathop::+ {*}$electrical] > 0} {
  stop "slew, capacitance or fanout over its limit, see the checks above"
}
puts [format "MECO: run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
