name,figure,value
monsoon_lbc,bench_calibration_cycles,35672
monsoon_lbc,cell_area_um2,8982.04
monsoon_lbc,core_area_um2,28363.1
monsoon_lbc,die_area_um2,29868.5
monsoon_lbc,excepted_endpoints,4695
monsoon_lbc,exceptions,20
monsoon_lbc,hold_slack_ns,-0.07885
monsoon_lbc,max_delays_ns,1
monsoon_lbc,period_ns,1
monsoon_lbc,power_mw,116.042
monsoon_lbc,setup_slack_ns,0.06503
monsoon_lbc,synth_cells,61342
monsoon_lbc,timed_endpoints,39383
monsoon_lbc,wire_length_um,353833
