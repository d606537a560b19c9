name,figure,value
edec,bench_cycles,77888
edec,bench_decisions_per_kcycle,2630
edec,bench_loop_decisions_per_kcycle,1000
edec,cell_area_um2,614750
edec,core_area_um2,1.63957e+06
edec,core_aspect,4.01766
edec,die_area_um2,1.71112e+06
edec,excepted_endpoints,4602
edec,exceptions,16
edec,hold_slack_ns,0.080094
edec,max_delays_ns,7
edec,period_ns,7.14
edec,power_mw,28.775
edec,setup_slack_ns,0.872605
edec,synth_cells,26068
edec,timed_endpoints,28678
edec,wire_length_um,1.58728e+06
edec_eco,bench_cycles,77888
edec_eco,bench_decisions_per_kcycle,2630
edec_eco,bench_loop_decisions_per_kcycle,1000
edec_eco,cell_area_um2,617457
edec_eco,core_area_um2,1.63957e+06
edec_eco,core_aspect,4.01766
edec_eco,die_area_um2,1.71112e+06
edec_eco,excepted_endpoints,4602
edec_eco,exceptions,16
edec_eco,hold_slack_ns,0.082938
edec_eco,max_delays_ns,7
edec_eco,period_ns,7.14
edec_eco,power_mw,29.0911
edec_eco,setup_slack_ns,0.669433
edec_eco,synth_cells,26068
edec_eco,timed_endpoints,28678
edec_eco,wire_length_um,1.59166e+06
