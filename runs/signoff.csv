name,figure,value
edec,bench_cycles,52664
edec,bench_decisions_per_kcycle,3889
edec,bench_loop_decisions_per_kcycle,1000
edec,cell_area_um2,844008
edec,core_area_um2,2.21575e+06
edec,core_aspect,3.99581
edec,die_area_um2,2.29871e+06
edec,excepted_endpoints,7862
edec,exceptions,16
edec,hold_slack_ns,0.07446
edec,max_delays_ns,7
edec,period_ns,7.14
edec,power_mw,39.8725
edec,setup_slack_ns,0.953348
edec,synth_cells,34942
edec,timed_endpoints,39500
edec,wire_length_um,2.11529e+06
edec_eco,bench_cycles,52664
edec_eco,bench_decisions_per_kcycle,3889
edec_eco,bench_loop_decisions_per_kcycle,1000
edec_eco,cell_area_um2,847579
edec_eco,core_area_um2,2.21575e+06
edec_eco,core_aspect,3.99581
edec_eco,die_area_um2,2.29871e+06
edec_eco,excepted_endpoints,7862
edec_eco,exceptions,16
edec_eco,hold_slack_ns,0.076747
edec_eco,max_delays_ns,7
edec_eco,period_ns,7.14
edec_eco,power_mw,40.3102
edec_eco,setup_slack_ns,0.671792
edec_eco,synth_cells,34942
edec_eco,timed_endpoints,39500
edec_eco,wire_length_um,2.12188e+06
edec_meco,bench_cycles,52664
edec_meco,bench_decisions_per_kcycle,3889
edec_meco,bench_loop_decisions_per_kcycle,1000
edec_meco,cell_area_um2,847579
edec_meco,core_area_um2,2.21575e+06
edec_meco,core_aspect,3.99581
edec_meco,die_area_um2,2.29871e+06
edec_meco,excepted_endpoints,7874
edec_meco,exceptions,16
edec_meco,hold_slack_ns,0.076747
edec_meco,max_delays_ns,7
edec_meco,period_ns,7.14
edec_meco,power_mw,40.3383
edec_meco,setup_slack_ns,0.442988
edec_meco,synth_cells,35040
edec_meco,timed_endpoints,39524
edec_meco,wire_length_um,2.13511e+06
