# Zebrafinch-EDEC 160 MHz speed grade limits, on the database of the metal-only ECO level: the specification's limits with the core clock at 6.25 ns

kind = "block"
kit = "ihp-sg13g2"
cells = 66000                  # twice the planned 33,000 cells

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 6.0             # crossings and asynchronous inputs, within one core period

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25               # 160 MHz speed grade
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 40.0               # register port at 25 MHz
uncertainty_ns = [0.05, 0.2]

# Port budgets by interface

[[timing.port]]
name = ["s_axis_*"]            # stream input, north edge
modes = ["func", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
load_ff = 10

[[timing.port]]
name = ["m_axis_*"]            # decoded output, south edge
modes = ["func", "shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]   # register port, west edge
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]   # scan chains, west edge
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
load_ff = 20

[[timing.port]]
name = ["*"]                   # every port, clocks included
driver = "sg13g2_buf_2"
load_ff = 10

# Goals

[[goal]]
figure = "bench_loop_decisions_per_kcycle"   # one decision per cycle in each engine
min = 1000

[[goal]]
figure = "bench_decisions_per_kcycle"        # all engines together, recorded

# Outline, from the layout at 52% starting utilization (die 3,081.60 x 790.02 um)

[[goal]]
figure = "die_area_um2"
max = 2440000

[[goal]]
figure = "core_aspect"                       # 4:1 strip, long edges north and south
value = "core_width_um / core_height_um"
min = 3.9
max = 4.1
