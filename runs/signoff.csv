name,figure,value
edec,bench_cycles,52664
edec,bench_decisions_per_kcycle,3889
edec,bench_loop_decisions_per_kcycle,1000
edec,cell_area_um2,834769
edec,core_area_um2,2.21575e+06
edec,core_aspect,3.99581
edec,die_area_um2,2.29871e+06
edec,excepted_endpoints,7862
edec,exceptions,16
edec,hold_slack_ns,0.07701
edec,max_delays_ns,7
edec,period_ns,7.14
edec,power_mw,39.69
edec,setup_slack_ns,0.75517
edec,synth_cells,34942
edec,timed_endpoints,39500
edec,wire_length_um,2.107e+06
edec_eco,bench_cycles,52664
edec_eco,bench_decisions_per_kcycle,3889
edec_eco,bench_loop_decisions_per_kcycle,1000
edec_eco,cell_area_um2,838325
edec_eco,core_area_um2,2.21575e+06
edec_eco,core_aspect,3.99581
edec_eco,die_area_um2,2.29871e+06
edec_eco,excepted_endpoints,7862
edec_eco,exceptions,16
edec_eco,hold_slack_ns,0.079352
edec_eco,max_delays_ns,7
edec_eco,period_ns,7.14
edec_eco,power_mw,40.1383
edec_eco,setup_slack_ns,0.614062
edec_eco,synth_cells,34942
edec_eco,timed_endpoints,39500
edec_eco,wire_length_um,2.11385e+06
