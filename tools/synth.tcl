# Synthesis of edec_top at the slow corner: [SYNTH_DESIGN=DESCRIPTION] gatesyn tools/synth.tcl OUT_DIR [NUM_ENGINES]

lassign $argv out_dir num_engines
file mkdir $out_dir
set_thread_count 8

# Sources from design.json, or from the description that SYNTH_DESIGN names (a level with patched RTL)
set design_file design.json
if {[info exists ::env(SYNTH_DESIGN)]} {
    set design_file $::env(SYNTH_DESIGN)
}
set channel [open $design_file]
set design [read $channel]
close $channel
regexp {"top":\s*"([^"]+)"} $design -> top
regexp {"files":\s*\[([^\]]*)\]} $design -> file_list
set sources [regexp -all -inline {[^",\s]+} $file_list]

# Libraries, macros last
# The cells come from the flow platform's copy of the kit views, the copy that layout and sign-off read (its
# Liberty is an older revision than the one beside the kit, with up to 0.18 ns apart on the loop).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Cells kept out
# Scan flip-flops come in later, when the layout swaps every flip-flop for its scan twin. The plain clock gate has
# no test enable, the bus holder and the second drive of dfrbp are barred by the platform, and tristate drivers
# have no use inside the block.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

# The clock gate wrapper places the kit's scan-enabled gate, which its library marks dont_use.
unset_dont_use sg13g2_slgcp_1

# Hierarchy kept by unit with the RTL's ports, so that cells can be counted and the decision loop found in layout
set_keep_hierarchy -in_place {
    edec_engine edec_inbuf edec_unstuff edec_mqdec edec_ctx_table edec_ctxsel edec_bitmap edec_sequencer edec_packer
    edec_distributor edec_merger edec_regs edec_cfg_sync
}

# Registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources and constraints
if {$num_engines ne ""} {
    read_slang -top $top -G NUM_ENGINES=$num_engines {*}$sources
} else {
    read_slang -top $top {*}$sources
}
# Constraints: the functional mode of the clock that the layout closes at, which SYNTH_SDC names
set constraints constraints/edec_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set constraints $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $constraints

# Wires and clock tree as OpenROAD's placer and tree builder make them. With the default figures the 32-bit
# counters came out as ripple chains that missed the clock by 1 ns in the timing of the whole.
set_layout_estimate -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/rules.txt
