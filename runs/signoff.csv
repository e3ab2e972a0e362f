name,figure,value
monsoon_lbc,bench_calibration_cycles,35672
monsoon_lbc,cell_area_um2,8983.86
monsoon_lbc,core_area_um2,27278.8
monsoon_lbc,die_area_um2,28755
monsoon_lbc,excepted_endpoints,5048
monsoon_lbc,exceptions,21
monsoon_lbc,hold_slack_ns,0.009094
monsoon_lbc,max_delays_ns,1
monsoon_lbc,period_ns,1
monsoon_lbc,power_mw,116.193
monsoon_lbc,setup_slack_ns,0.060324
monsoon_lbc,synth_cells,61656
monsoon_lbc,timed_endpoints,39266
monsoon_lbc,wire_length_um,359509
monsoon_lbc_1100,bench_calibration_cycles,35634
monsoon_lbc_1100,cell_area_um2,8984.52
monsoon_lbc_1100,core_area_um2,27278.8
monsoon_lbc_1100,die_area_um2,28755
monsoon_lbc_1100,excepted_endpoints,5048
monsoon_lbc_1100,exceptions,21
monsoon_lbc_1100,hold_slack_ns,0.009091
monsoon_lbc_1100,max_delays_ns,0.909
monsoon_lbc_1100,period_ns,0.909
monsoon_lbc_1100,power_mw,123.715
monsoon_lbc_1100,setup_slack_ns,0.029766
monsoon_lbc_1100,synth_cells,61656
monsoon_lbc_1100,timed_endpoints,39266
monsoon_lbc_1100,wire_length_um,359453
monsoon_lbc_eco,bench_calibration_cycles,35672
monsoon_lbc_eco,cell_area_um2,8978.98
monsoon_lbc_eco,core_area_um2,27278.8
monsoon_lbc_eco,die_area_um2,28755
monsoon_lbc_eco,excepted_endpoints,5015
monsoon_lbc_eco,exceptions,21
monsoon_lbc_eco,hold_slack_ns,0.006581
monsoon_lbc_eco,max_delays_ns,1
monsoon_lbc_eco,period_ns,1
monsoon_lbc_eco,power_mw,115.98
monsoon_lbc_eco,setup_slack_ns,0.048413
monsoon_lbc_eco,synth_cells,61534
monsoon_lbc_eco,timed_endpoints,39258
monsoon_lbc_eco,wire_length_um,357339
