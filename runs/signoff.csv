name,figure,value
edec,bench_cycles,52664
edec,bench_decisions_per_kcycle,3889
edec,bench_loop_decisions_per_kcycle,1000
edec,cell_area_um2,1.00168e+06
edec,core_area_um2,2.21575e+06
edec,core_aspect,3.99581
edec,die_area_um2,2.29871e+06
edec,excepted_endpoints,8030
edec,exceptions,16
edec,hold_slack_ns,0.077289
edec,max_delays_ns,13
edec,period_ns,7.14
edec,power_mw,41.5306
edec,setup_slack_ns,1.13703
edec,synth_cells,38680
edec,timed_endpoints,47170
edec,wire_length_um,2.60564e+06
edec_eco,bench_cycles,52664
edec_eco,bench_decisions_per_kcycle,3889
edec_eco,bench_loop_decisions_per_kcycle,1000
edec_eco,cell_area_um2,1.00623e+06
edec_eco,core_area_um2,2.21575e+06
edec_eco,core_aspect,3.99581
edec_eco,die_area_um2,2.29871e+06
edec_eco,excepted_endpoints,8030
edec_eco,exceptions,16
edec_eco,hold_slack_ns,0.074708
edec_eco,max_delays_ns,13
edec_eco,period_ns,7.14
edec_eco,power_mw,42.0113
edec_eco,setup_slack_ns,1.10832
edec_eco,synth_cells,38680
edec_eco,timed_endpoints,47170
edec_eco,wire_length_um,2.61521e+06
edec_g160,bench_cycles,52664
edec_g160,bench_decisions_per_kcycle,3889
edec_g160,bench_loop_decisions_per_kcycle,1000
edec_g160,cell_area_um2,1.00623e+06
edec_g160,core_area_um2,2.21575e+06
edec_g160,core_aspect,3.99581
edec_g160,die_area_um2,2.29871e+06
edec_g160,excepted_endpoints,8042
edec_g160,exceptions,16
edec_g160,hold_slack_ns,0.074708
edec_g160,max_delays_ns,6
edec_g160,period_ns,6.25
edec_g160,power_mw,47.8777
edec_g160,setup_slack_ns,0.218319
edec_g160,synth_cells,38722
edec_g160,timed_endpoints,47194
edec_g160,wire_length_um,2.62442e+06
edec_meco,bench_cycles,52664
edec_meco,bench_decisions_per_kcycle,3889
edec_meco,bench_loop_decisions_per_kcycle,1000
edec_meco,cell_area_um2,1.00623e+06
edec_meco,core_area_um2,2.21575e+06
edec_meco,core_aspect,3.99581
edec_meco,die_area_um2,2.29871e+06
edec_meco,excepted_endpoints,8042
edec_meco,exceptions,16
edec_meco,hold_slack_ns,0.074708
edec_meco,max_delays_ns,13
edec_meco,period_ns,7.14
edec_meco,power_mw,42.0333
edec_meco,setup_slack_ns,1.10832
edec_meco,synth_cells,38722
edec_meco,timed_endpoints,47194
edec_meco,wire_length_um,2.62442e+06
