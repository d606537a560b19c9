# Zebrafinch-EDEC, functional mode

# Core clock
# 140 MHz, the product's clock. The constraints of the 160 MHz speed grade set the period and the bound of crossings
# and asynchronous inputs before they read this file.
if {![info exists ::edec_core_period]} {
    set ::edec_core_period 7.14
}
if {![info exists ::edec_crossing_bound]} {
    set ::edec_crossing_bound 7.0
}
create_clock -name clk -period $::edec_core_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Kit design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {clk rst_n reg_clk reg_rst_n scan_en test_mode}]
set_load 0.010 [get_ports {s_axis_* m_axis_*}]
set_load 0.020 [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]
set_load 0.020 [get_ports {scan_in* scan_out*}]

# Test controls
# Scan is off in this mode: scan_en holds the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers drive the registers' clears only while test_mode is low.
set_case_analysis 0 [get_ports test_mode]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Stream input, north edge
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max 2.9 $stream_in
set_input_delay {*}$core_clock -min 0.0 $stream_in
set_output_delay {*}$core_clock -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Decoded output, south edge
set stream_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 3.2 $stream_out
set_output_delay {*}$core_clock -min 0.0 $stream_out
set_input_delay {*}$core_clock -max 3.2 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# Register port, west edge
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max 18.0 $register_in
set_input_delay {*}$register_clock -min 0.0 $register_in
set_output_delay {*}$register_clock -max 18.0 $register_out
set_output_delay {*}$register_clock -min 0.0 $register_out

# Scan ports, west edge
# They carry no data in this mode but stay timed, at the shift budget's share of their clock's period (45%). Each
# chain is on one clock, so a port takes the clock of the registers that it reaches (the core clock before the chains
# exist).
set register_side [all_registers -clock reg_clk]
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -flat -only_cells -endpoints_only]
    } else {
        set reached [get_fanin -to $port -flat -only_cells -startpoints_only]
    }
    set chain_clock $core_clock
    foreach cell $reached {
        if {$cell in $register_side} {
            set chain_clock $register_clock
        }
    }
    set budget [expr {0.45 * [get_property [get_clocks [lindex $chain_clock 1]] period]}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$chain_clock -max $budget $port
        set_input_delay {*}$chain_clock -min 0.0 $port
    } else {
        set_output_delay {*}$chain_clock -max $budget $port
        set_output_delay {*}$chain_clock -min 0.0 $port
    }
}

# Clock-domain crossings
set core_side [all_registers -clock clk]
# clk and reg_clk are asynchronous. Every path between them ends at the first stage of a two-flop synchronizer or
# starts at configuration and status words that the crossing's handshake holds still, so each is bounded below one
# core cycle (by the setup uncertainty). The status snapshot reaches the register clock only in the register side's copy.
# The handshake's reset, applied while both resets are, releases with either of them and finds the other clock's
# handshake registers with their inputs at their reset values (see the specification's configuration crossing), so
# its release into the other clock is bounded in the same way.
set_max_delay $::edec_crossing_bound -ignore_clock_latency -from $register_side -to $core_side
# No hold check between asynchronous clocks: the synchronizers absorb an early change.
set_false_path -hold -from $register_side -to $core_side
# The status snapshot, the acknowledge and the core's ready flag towards the register clock, bounded as above.
set_max_delay $::edec_crossing_bound -ignore_clock_latency -from $core_side -to $register_side
# No hold check between asynchronous clocks, as above.
set_false_path -hold -from $core_side -to $register_side

# Asynchronous resets
# rst_n and reg_rst_n assert at any time and are released through the reset synchronizers, so they get a delay bound
# in place of a budget.
set_max_delay $::edec_crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
