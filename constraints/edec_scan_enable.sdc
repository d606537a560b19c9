# Zebrafinch-EDEC, change of scan_en between shift and capture
# The shift mode's constraints with scan_en free, so that its paths to the scan enables of the flip-flops and the
# test enables of the clock gates are timed against the shift clocks.
source [file join [file dirname [file normalize [info script]]] edec_shift.sdc]

# Test controls
# scan_en leaves its shift value for capture and returns to it, so it is timed here in place of being held. test_mode
# stays at 1 in both.
unset_case_analysis [get_ports scan_en]

# Scan enable, west edge
# scan_en takes the scan ports' budget, 45% of the shift period, on the mean arrival of each clock.
foreach clock {clk reg_clk} {
    set budget [expr {0.45 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}[at_mean_arrival $clock] -max $budget -add_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports scan_en]
}
# The two clocks stay asynchronous while the chains shift, so each register is timed against the budget on its own
# clock and not against the other clock's.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
