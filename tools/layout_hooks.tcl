# Layout steps that use options or commands of the place-and-route tool beyond OpenROAD's, sourced by
# flow/common.tcl through LAYOUT_HOOKS

# Clock trees below the placed trunk, clustered to the fanout limit and with a bound on skew
proc build_clock_trees {cluster_size max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew
}

# Repair on extracted parasitics of the detailed routes: each round routes its changes and extracts every net again
# The repair extracts one set of rules for every corner, so setup and the limits are repaired in one run on the setup
# rules and hold in a second run on the fast corner's rules. The second run still guards setup, on those rules.
proc repair_on_routes {setup_margin hold_margin setup_rules hold_rules drc_report} {
  repair_routed_timing -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file $setup_rules -exact] \
    -route_args [list -output_drc $drc_report]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $hold_rules -exact] \
    -route_args [list -output_drc $drc_report]
}

# Detailed routing of a metal-only change: antenna violations are cured with metal bridges alone, so that the route
# adds no cell
proc route_metal_only {drc_report} {
  detailed_route -bridge_antennas -output_drc $drc_report -verbose 1
}
