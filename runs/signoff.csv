name,figure,value
edec,bench_cycles,77481
edec,bench_decisions_per_kcycle,2643
edec,bench_loop_decisions_per_kcycle,1000
edec,cell_area_um2,996369
edec,core_area_um2,2.34917e+06
edec,core_aspect,3.98968
edec,die_area_um2,2.43453e+06
edec,excepted_endpoints,8520
edec,exceptions,16
edec,hold_slack_ns,0.06747
edec,max_delays_ns,7
edec,period_ns,7.14
edec,power_mw,55.3039
edec,setup_slack_ns,0.527055
edec,synth_cells,48811
edec,timed_endpoints,43650
edec,wire_length_um,2.80504e+06
edec_eco,bench_cycles,77481
edec_eco,bench_decisions_per_kcycle,2643
edec_eco,bench_loop_decisions_per_kcycle,1000
edec_eco,cell_area_um2,999900
edec_eco,core_area_um2,2.34917e+06
edec_eco,core_aspect,3.98968
edec_eco,die_area_um2,2.43453e+06
edec_eco,excepted_endpoints,8520
edec_eco,exceptions,16
edec_eco,hold_slack_ns,0.072641
edec_eco,max_delays_ns,7
edec_eco,period_ns,7.14
edec_eco,power_mw,55.8306
edec_eco,setup_slack_ns,0.324783
edec_eco,synth_cells,48811
edec_eco,timed_endpoints,43650
edec_eco,wire_length_um,2.8111e+06
