name,figure,value
edec,bench_cycles,77481
edec,bench_decisions_per_kcycle,2643
edec,bench_loop_decisions_per_kcycle,1000
edec,cell_area_um2,988676
edec,core_area_um2,2.34917e+06
edec,die_area_um2,2.43453e+06
edec,excepted_endpoints,8520
edec,exceptions,16
edec,hold_slack_ns,0.087872
edec,max_delays_ns,7
edec,period_ns,7.14
edec,power_mw,55.347
edec,setup_slack_ns,0.791965
edec,synth_cells,48811
edec,timed_endpoints,43650
edec,wire_length_um,2.81149e+06
