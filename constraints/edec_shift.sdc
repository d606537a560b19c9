# Zebrafinch-EDEC, scan shift mode

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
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
# Shift: scan_en selects the scan inputs and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers, so rst_n and reg_rst_n reach the registers' clears directly.
set_case_analysis 1 [get_ports test_mode]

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
# Each chain is on one clock, so a port takes the clock of the registers that it reaches (the core clock before the
# chains exist).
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
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$chain_clock -max 18.0 $port
        set_input_delay {*}$chain_clock -min 0.0 $port
    } else {
        set_output_delay {*}$chain_clock -max 18.0 $port
        set_output_delay {*}$chain_clock -min 0.0 $port
    }
}

# Clock-domain crossings
set core_side [all_registers -clock clk]
# clk and reg_clk stay asynchronous while the chains shift, and no chain mixes them. Every functional path between
# them ends at the first stage of a two-flop synchronizer, starts at configuration and status words that the
# crossing's handshake holds still, or is the release of the handshake's reset, so each is bounded as in the
# functional mode. The bound is the 160 MHz speed
# grade's 6.0 ns, the tighter of the two products', so that both take the same shift constraints.
set_max_delay 6.0 -ignore_clock_latency -from $register_side -to $core_side
# No hold check between asynchronous clocks: the synchronizers absorb an early change.
set_false_path -hold -from $register_side -to $core_side
# Status and the handshake's acknowledge towards the register clock, bounded as above.
set_max_delay 6.0 -ignore_clock_latency -from $core_side -to $register_side
# No hold check between asynchronous clocks, as above.
set_false_path -hold -from $core_side -to $register_side

# Asynchronous resets
# With the synchronizers bypassed, rst_n and reg_rst_n reach every register's clear, so they get a delay bound in
# place of a budget.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
