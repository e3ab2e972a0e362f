name,figure,value
monsoon_lbc,bench_calibration_cycles,35672
monsoon_lbc,cell_area_um2,8974.16
monsoon_lbc,core_area_um2,28363.1
monsoon_lbc,die_area_um2,29868.5
monsoon_lbc,excepted_endpoints,4831
monsoon_lbc,exceptions,21
monsoon_lbc,hold_slack_ns,-0.005252
monsoon_lbc,max_delays_ns,1
monsoon_lbc,period_ns,1
monsoon_lbc,power_mw,116.044
monsoon_lbc,setup_slack_ns,0.066903
monsoon_lbc,synth_cells,61342
monsoon_lbc,timed_endpoints,39387
monsoon_lbc,wire_length_um,354247
