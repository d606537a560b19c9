# Layout settings by stage, read by the stage scripts and the floorplan check

# Design structure
set sram_master $::env(SRAM_MACRO)
set engine_regex {engine[^0-9/]{0,3}([0-9]+)}
set ring_sram_regex {u_ring_sram}
set bitmap_sram_regex {u_bitmap_sram}
set loop_units {u_mqdec u_ctx_table u_ctxsel}
set ring_port_units {u_inbuf u_unstuff u_ring_sram}
set bitmap_units {u_bitmap u_bitmap_sram}
# The synchronizer wrappers name their first stage first. The crossing's held registers in u_cfg_sync feed single
# flip-flops too, but they are not synchronizers.
set sync_regex {_sync[./]first}
set clock_gate_master sg13g2_slgcp_1
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set delay_bounded_inputs {rst_n reg_rst_n}

# Floorplan
# The outline is frozen at the core that the floorplan derived from the four-engine scan netlist's area at 52% and
# 4:1 (commit 58f6e0f, 2,975.52 x 744.66 um); with core_size empty the core follows the netlist's area again.
set core_size {2975.52 744.66}
set utilization 0.52
set aspect_ratio 4.0
set core_margin 10.0
set site_name CoreSite
set west_column_share 0.045
set centre_column_share 0.08
set macro_halo 30.0
set channel_blockages 0
# The context rows of release 3.0 take about six more points of the frozen core than the netlist it was sized from, so
# placement may reach ten points above the starting utilization.
set placement_growth 0.10
set loop_region_density 0.65
set edge_unit_density 0.55
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_track_layer TopMetal1
set top_track_offset 1.64
set top_track_pitch 2.28

# Pins
set stream_ports {s_axis_*}
set output_ports {m_axis_*}
set west_ports {clk rst_n reg_clk reg_rst_n reg_* scan_en test_mode scan_in* scan_out*}
set clock_entry_port clk
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_span_margin 10.0

# Scan
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_clocks {clk clk clk clk clk clk clk reg_clk}
set scan_stripe_width 40.0
set scan_out_buffer sg13g2_buf_2
set max_port_fanout 8

# Power grid
set supply_net VDD
set ground_net VSS
set rail_width 0.44
set strap_layer Metal5
set strap_width 1.8
set strap_pitch 30.0
set strap_offset 7.5
set stripe_layer TopMetal1
set stripe_width 2.2
set stripe_pitch 75.6
set stripe_offset 20.0
set sram_supply_pins {{VDD! VDD} {VDDARRAY! VDD} {VSS! VSS}}

# Placement
set signal_layers Metal2-Metal5
set max_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place_density 0.6
set pin_register_fill 0.8
set setup_margin 0.1

# Spare cells
# Every common cluster holds the same mix, none of it on the kit update's banned list: 22 logic spares with 50 input
# pins, held low by 7 tie cells at no more than max_port_fanout pins a tie, so the flip-flops sit in reset. The antenna
# diode is there for a rewired net that breaks an antenna rule. Its pin is left open, because a diode has no gate to
# float and a tie would only have to be cut again when the diode is used.
# Clusters follow each region's share of the cells: 20% for each engine tile, 13% for the centre column and 6% for
# the west column give 4.8, 3.1 and 1.5 clusters of 24. The west column holds the register port and the crossing, so
# it gets two, which makes 25. With release 3.0's context rows a register in an engine's channel between its SRAMs lay
# 334 um from the nearest of five clusters, so each engine tile gets six, 29 in all.
set spare_mix {
  sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 3 sg13g2_nor2b_1 1 sg13g2_or2_1 2
  sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_inv_1 2 sg13g2_mux2_1 2 sg13g2_a21o_1 1 sg13g2_o21ai_1 1 sg13g2_buf_2 1
  sg13g2_buf_4 1 sg13g2_antennanp 1
}
set spare_tie sg13g2_tielo
set spare_clusters {west 2 engine 6 centre 3}
set spare_prefix spare_
# A cluster of 30 cells, 103 um of row, is laid out at the fill of the logic around it in 7 rows of 24 um, which puts
# every cell within 20 um of its centre, and legalization moved cells up to 10 um further.
set spare_fill 0.6
set spare_cluster_radius 40.0
# Planned centres stand this much more than twice the radius apart, because legalization shifts a cluster's centroid.
set spare_spacing_margin 5.0
# Clusters stay this far beyond the SRAM halos, which covers the four rows of SRAM pin registers, and off the core's
# edge where the pins come in.
set spare_clearance 30.0
# Status clusters
# At 6.25 ns a rewired path of 300 um no longer fits, and a fix of the status, the stream errors or the register map
# feeds the distributor's error registers, the crossing's status and launch registers and the register file. So each of
# these registers has every kind of spare_status_kinds within spare_status_reach along x and y, measured to the cell.
# Small clusters, 7 of whose 15 logic spares are AND-type (and2, nor2b, and a mux2 with one input tied low), are placed
# among these registers until that holds, and the common clusters settle around them. The a21o is there for the next
# state of a set-and-hold flag, because a status cluster can stand in for every common cluster of the west column. Their
# 34 input pins take 5 tie cells. The margin covers legalization, which moved cells up to 10 um.
set spare_status_registers {u_distributor/error_* u_cfg_sync/status_* u_cfg_sync/config_held_* u_cfg_sync/launch_* u_regs/*}
set spare_status_mix {
  sg13g2_sdfrbpq_1 1 sg13g2_and2_1 3 sg13g2_nor2b_1 2 sg13g2_mux2_1 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_or2_1 1
  sg13g2_xor2_1 1 sg13g2_a21o_1 1 sg13g2_inv_1 1 sg13g2_buf_2 1 sg13g2_antennanp 1
}
set spare_status_kinds {
  sg13g2_and2_1 sg13g2_nor2b_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_a21o_1
  sg13g2_sdfrbpq_1
}
set spare_status_reach 150.0
set spare_status_margin 15.0
set spare_status_step 10.0
set spare_status_clusters_max 16
# The search for the status clusters' spots stops after this many steps, of about 4 ms each.
set spare_status_trials 2000
# The pool's logic spares against the block's other cells
set spare_share 0.02
# Bound on the distance along x and y from any register to its nearest cluster. An engine tile without its SRAMs and
# halos, shared by five clusters, gives each a square of 262 um, whose corners lie 262 um from its centre, and the
# keep-outs can hold a cluster up to the clearance and radius (70 um) off that centre.
set spare_reach 330.0

# Reset distribution
set reset_ports {rst_n reg_rst_n}
set reset_trunk_buffer sg13g2_buf_8
set reset_branch_buffer sg13g2_buf_8
set reset_leaf_buffer sg13g2_buf_4
set reset_repeater_spacing 500.0

# Clock tree
# The trunk is balanced by stage count: every tap sits behind the same number of buffers, and no trunk wire is longer
# than the repeater spacing.
set trunk_buffer sg13g2_buf_16
set trunk_repeater_spacing 500.0
set sram_clock_pin A_CLK
set clock_cluster_size 8
set clock_max_skew 0.15
# The SRAMs' read data leaves about 0.24 ns at 6.25 ns for wires and skew, so each SRAM clock pin joins the tree this
# many buffers above the leaves of its capture flops.
set sram_clock_level 1
set hold_margin 0.1

# Routing
# Placement estimates keep to Metal2 and up, because the platform's wire values give Metal1 no capacitance. The router
# may use Metal1 as well.
set route_layers Metal1-Metal5
set routed_hold_margin 0.05
set shift_setup_margin 0.6
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Timing report
set sram_read_pin A_DOUT
