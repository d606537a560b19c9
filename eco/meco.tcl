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

# The net at the top of a buffer tree: a clock gate's output, a reset synchronizer's or a port's net
proc tree_root {net} {
  while {[set iterm [driver $net]] ne ""} {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return $net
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

# The error flag's D input is error_seen | error_fire in a two-input OR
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
set fire [lsearch -all -inline -not -exact $seen_inputs [pin_net $error_seen Q]]
if {[llength $seen_inputs] != 2 || [llength $fire] != 1} {
  stop "error_seen's OR does not take error_seen's own Q and one other net"
}
dict set nets error_fire [lindex $fire 0]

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

set launch_hold [register u_cfg_sync/launch_hold]
set held_enable [register u_cfg_sync/config_held_enable]
if {[tree_root [pin_net $held_enable CLK]] ne [pin_net $launch_gate GCLK]} {
  stop "config_held_enable is not clocked by the launch clock gate's tree"
}
if {[tree_root [pin_net $launch_hold CLK]] ne [port_net reg_clk]} {
  stop "launch_hold is not clocked by the ungated reg_clk tree"
}
if {[tree_root [pin_net $error_seen CLK]] ne [port_net clk]} {
  stop "error_seen is not clocked by the ungated clk tree"
}
set reg_reset [tree_root [pin_net [register u_regs/request] RESET_B]]
foreach inst [list $launch_hold $held_enable] {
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
# An AND can also be taken from a mux with A0 left on its tie and the select as second input, because the pool holds
# only three two-input ANDs a cluster and the count needs fifteen.
set kinds {
  and2  {{sg13g2_and2_1 A B} {sg13g2_mux2_1 A1 S}}
  nand2 {{sg13g2_nand2_1 A B}}
  nor2  {{sg13g2_nor2_1 A B}}
  or2   {{sg13g2_or2_1 A B}}
  inv   {{sg13g2_inv_1 A}}
  buf   {{sg13g2_buf_4 A} {sg13g2_buf_2 A}}
  a21o  {{sg13g2_a21o_1 A1 A2 B1}}
  mux2  {{sg13g2_mux2_1 A0 A1 S}}
  flop  {{sg13g2_sdfrbpq_1 D CLK RESET_B}}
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
# Each row is a unit, a function, its kind, the signals on its inputs in the kind's pin order, and the register whose D
# input it takes over (the register's old D net is then NAME.d). The function's output net is UNIT/FUNCTION, so that
# the new flip-flops' nets carry their RTL names. Signals are the nets found above, the functions' outputs, and
# clock:REG or reset:REG for a leaf of REG's clock or reset tree. Each row is placed on the nearest free spare to the
# pins it joins that are placed before it, so the list runs from the fixed ends inwards.
#
# The distributor's registers come first: with error_clear_n the complement of the clear pulse, the flag takes
# (D & error_clear_n) | error_fire, count bit 0 takes error_fire on a clear, and the other bits take D & error_clear_n.
# Two buffers share the sixteen count loads. Then the crossing's three flip-flops: core_error_clear, which registers
# capture & config_held_clear on the ungated core clock beside the error registers, config_held_clear in the launch
# register and clear_pending on reg_clk. Last the register port: select is an access with the address at 0 or 4, which
# reads ID when write and address bit 2 are low and requests a clear on a write of 1 to bit 1 of STATUS. An ID read
# forces bit 1 of the read data high and bit 0 low, so the version reads 2.
set changes {
  u_distributor error_seen_next     a21o  {error_seen.d error_clear_n error_fire}                error_seen
  u_distributor count_0             mux2  {error_fire error_count[0].d error_clear_n_low}        error_count[0]
  u_distributor count_1             and2  {error_count[1].d error_clear_n_low}                   error_count[1]
  u_distributor count_2             and2  {error_count[2].d error_clear_n_low}                   error_count[2]
  u_distributor count_3             and2  {error_count[3].d error_clear_n_low}                   error_count[3]
  u_distributor count_4             and2  {error_count[4].d error_clear_n_low}                   error_count[4]
  u_distributor count_5             and2  {error_count[5].d error_clear_n_low}                   error_count[5]
  u_distributor count_6             and2  {error_count[6].d error_clear_n_low}                   error_count[6]
  u_distributor count_7             and2  {error_count[7].d error_clear_n_low}                   error_count[7]
  u_distributor count_8             and2  {error_count[8].d error_clear_n_high}                  error_count[8]
  u_distributor count_9             and2  {error_count[9].d error_clear_n_high}                  error_count[9]
  u_distributor count_10            and2  {error_count[10].d error_clear_n_high}                 error_count[10]
  u_distributor count_11            and2  {error_count[11].d error_clear_n_high}                 error_count[11]
  u_distributor count_12            and2  {error_count[12].d error_clear_n_high}                 error_count[12]
  u_distributor count_13            and2  {error_count[13].d error_clear_n_high}                 error_count[13]
  u_distributor count_14            and2  {error_count[14].d error_clear_n_high}                 error_count[14]
  u_distributor count_15            and2  {error_count[15].d error_clear_n_high}                 error_count[15]
  u_distributor error_clear_n_low   buf   {error_clear_n}                                        -
  u_distributor error_clear_n_high  buf   {error_clear_n}                                        -
  u_distributor error_clear_n       inv   {core_error_clear}                                     -
  u_cfg_sync    core_error_clear    flop  {capture_clear clock:u_distributor/error_seen reset:u_distributor/error_seen} -
  u_cfg_sync    capture_clear       and2  {capture config_held_clear}                            -
  u_cfg_sync    config_held_clear   flop  {clear_pending clock:u_cfg_sync/config_held_enable reset:u_cfg_sync/config_held_enable} -
  u_cfg_sync    clear_pending       flop  {clear_pending_next clock:u_cfg_sync/launch_hold reset:u_cfg_sync/launch_hold} -
  u_regs        id_read_one         a21o  {select id_address reg_rdata[1].d}                     reg_rdata[1]
  u_regs        id_read_zero        and2  {reg_rdata[0].d id_read_n}                             reg_rdata[0]
  u_regs        id_read_n           nand2 {select id_address}                                    -
  u_regs        id_address          nor2  {address[2] write}                                     -
  u_regs        select              and2  {access_high_zero address_low_zero}                    -
  u_regs        status_address_n    nand2 {select address[2]}                                    -
  u_regs        write_one_n         nand2 {write write_data[1]}                                  -
  u_regs        status_clear        nor2  {status_address_n write_one_n}                         -
  u_regs        access_high_zero    and2  {request high_ack_zero}                                -
  u_regs        high_ack_zero       nor2  {address[5] reg_ack}                                   -
  u_regs        address_low_zero    nor2  {address_low address_middle}                           -
  u_regs        address_low         or2   {address[0] address[1]}                                -
  u_regs        address_middle      or2   {address[3] address[4]}                                -
  u_cfg_sync    launch_idle         inv   {launch_load}                                          -
  u_cfg_sync    clear_pending_next  a21o  {clear_pending launch_idle status_clear}               -
}

set functions [dict create]
foreach {unit name kind inputs target} $changes {
  if {![dict exists $kinds $kind]} {
    stop "function $name has the unknown kind $kind"
  }
  dict set functions $name [list $unit $kind $inputs $target]
}
set users [dict map {name function} $functions {list}]
foreach {unit name kind inputs target} $changes {
  foreach signal $inputs {
    if {[dict exists $functions $signal]} {
      dict lappend users $signal $name
    } elseif {![dict exists $nets $signal] && ![regexp {^(clock|reset):} $signal]} {
      stop "function $name reads $signal, which is neither a found net nor a function"
    }
  }
}

# Spare choice
# The rows that take over a D input go first, tightest setup slack at slow first, so that the nearest spares serve the
# registers with the least time to spare. The slack is read on the start database's extracted wires.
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
  lappend taking [list [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]] $name]
}
set order [concat [lmap entry [lsort -real -index 0 $taking] {lindex $entry 1}] $order]

set picked [dict create]
set report [dict create]
foreach name $order {
  lassign [dict get $functions $name] unit kind inputs target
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
  foreach user [dict get $users $name] {
    if {[dict exists $picked $user]} {
      lappend points [centre [dict get $picked $user]]
    }
  }
  if {[llength $points] == 0} {
    stop "no pin of $name is placed yet: list it after a function that it joins"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  set masters [lmap option [dict get $kinds $kind] {lindex $option 0}]
  set best ""
  foreach inst $free {
    if {[[$inst getMaster] getName] ni $masters} {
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
  dict set picked $name $best
  set free [lsearch -all -inline -not -exact $free $best]
  regexp {^spare_([^_]+)_} [$best getName] -> region
  dict set report $name [list $name [$best getName] [[$best getMaster] getName] $region [expr {$best_distance / 1000.0}]]
}

puts "MECO: function            spare                               type              region   distance"
foreach {unit name kind inputs target} $changes {
  puts [format "MECO: %-19s %-35s %-17s %-8s %6.1f um" {*}[dict get $report $name]]
}
set spare_counts [dict create]
foreach row [dict values $report] {
  dict incr spare_counts "[lindex $row 3] [lindex $row 2]"
}
foreach key [lsort [dict keys $spare_counts]] {
  puts "MECO: spares used in region $key: [dict get $spare_counts $key]"
}

# Leaf of a neighbour's clock or reset tree with room for one more pin
# The Liberty fanout limit of 8 binds the trees' leaves as it binds every net.
set fanout_limit 8

proc leaf {pin neighbour spare} {
  set net [pin_net $neighbour $pin]
  if {[loads $net] < $::fanout_limit} {
    return $net
  }
  set root [tree_root $net]
  set best ""
  lassign [centre $spare] x y
  foreach insts [dict values $::registers] {
    foreach inst $insts {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [set candidate [$iterm getNet]] eq "NULL" || [loads $candidate] >= $::fanout_limit} {
        continue
      }
      if {[tree_root $candidate] ne $root} {
        continue
      }
      lassign [net_place $candidate] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    stop "no leaf of [$neighbour getName]'s $pin tree has room"
  }
  return $best
}

# Rewiring
# The spares, their tie nets and the reset tree are dont_touch, which also bars changes to their pins, so it is lifted
# while a pin moves.
global_route -start_incremental
set touched {}
set outputs [dict create]
dict for {name function} $functions {
  set net_name [lindex $function 0]/$name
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

foreach {unit name kind inputs target} $changes {
  set spare [dict get $picked $name]
  set held [$spare isDoNotTouch]
  $spare setDoNotTouch 0
  foreach option [dict get $kinds $kind] {
    if {[lindex $option 0] eq [[$spare getMaster] getName]} {
      set pins [lrange $option 1 end]
    }
  }
  foreach pin $pins signal $inputs {
    if {[dict exists $functions $signal]} {
      set net [dict get $outputs $signal]
    } elseif {[regexp {^clock:(.*)$} $signal -> neighbour]} {
      set net [leaf CLK [register $neighbour] $spare]
    } elseif {[regexp {^reset:(.*)$} $signal -> neighbour]} {
      set net [leaf RESET_B [register $neighbour] $spare]
    } else {
      set net [dict get $nets $signal]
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

# Wired as listed
# Each used spare keeps on its tie only the inputs that its function leaves low, and every touched net stays within the
# fanout limit.
foreach {unit name kind inputs target} $changes {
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
# The new flip-flops stay off the scan chains, with scan input and scan enable on their ties.
foreach {unit name kind inputs target} $changes {
  if {$kind ne "flop"} {
    continue
  }
  set spare [dict get $picked $name]
  foreach pin {SCD SCE} {
    if {![tied [$spare findITerm $pin]]} {
      stop "[$spare getName]/$pin is not on its tie"
    }
  }
  puts [format "MECO: %s on %s, clock leaf %s (%d pins), reset leaf %s (%d pins), SCD and SCE tied low" \
    $name [$spare getName] [[pin_net $spare CLK] getName] [loads [pin_net $spare CLK]] \
    [[pin_net $spare RESET_B] getName] [loads [pin_net $spare RESET_B]]]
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
  foreach {unit name kind inputs target} $::changes {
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

set functional [new_paths functional 1]

# New flip-flops against the neighbours whose clock leaves they share
foreach {unit name kind inputs target} $changes {
  if {$kind ne "flop"} {
    continue
  }
  set spare [dict get $picked $name]
  regexp {clock:(\S+)} $inputs -> neighbour
  set new_clock [get_pins [$spare getName]/CLK]
  set old_clock [get_pins [[register $neighbour] getName]/CLK]
  puts [format "MECO: %s clock arrival %.3f ns at slow, %.3f ns at fast, %s %.3f and %.3f ns" $name \
    [get_property $new_clock arrival_max_rise] [get_property $new_clock arrival_min_rise] $neighbour \
    [get_property $old_clock arrival_max_rise] [get_property $old_clock arrival_min_rise]]
  report_checks -from [get_cells [$spare getName]] -path_delay max -scenes slow -digits 3
  report_checks -to [get_pins [$spare getName]/D] -path_delay min -scenes fast -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "MECO: functional mode, whole block: setup %.3f ns, hold %.3f ns" $setup $hold]

read_sdc $::env(ECO_SHIFT_SDC)
set shift [new_paths shift 0]
set shift_setup [sta::worst_slack -max]
set shift_hold [sta::worst_slack -min]
puts [format "MECO: shift mode, whole block: setup %.3f ns, hold %.3f ns" $shift_setup $shift_hold]
read_sdc $::env(ECO_SDC)

# Antenna violations left after the bridges would need diodes, which a metal-only change cannot add.
if {$violations > 0 || $markers > 0 || $antenna_nets > 0} {
  stop "routing not clean: $violations router violations, $markers DRC markers, $antenna_nets antenna violations, see $results"
}
if {min($functional, $shift, $setup, $hold, $shift_setup, $shift_hold) < 0} {
  stop "timing not met, see the MECO lines above"
}
puts [format "MECO: run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
