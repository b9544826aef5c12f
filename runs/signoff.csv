name,figure,value
rdp,bench_pair_cycles,2600
rdp,cell_area_um2,1.20048e+06
rdp,core_area_um2,5.04772e+06
rdp,die_area_um2,5.1493e+06
rdp,eco_cells_added_or_moved,40
rdp,excepted_endpoints,5746
rdp,exceptions,16
rdp,hold_slack_ns,0.074332
rdp,max_delays_ns,68.333
rdp,period_ns,8.333
rdp,power_mw,47.8872
rdp,setup_slack_ns,0.023945
rdp,synth_cells,46493
rdp,timed_endpoints,41527
rdp,wire_length_um,4.34889e+06
rdp_eco,bench_pair_cycles,2600
rdp_eco,cell_area_um2,1.20159e+06
rdp_eco,core_area_um2,5.04772e+06
rdp_eco,die_area_um2,5.1493e+06
rdp_eco,eco_cells_added_or_moved,127
rdp_eco,excepted_endpoints,5748
rdp_eco,exceptions,16
rdp_eco,hold_slack_ns,0.07532
rdp_eco,max_delays_ns,68.333
rdp_eco,period_ns,8.333
rdp_eco,power_mw,47.8958
rdp_eco,setup_slack_ns,0.024801
rdp_eco,synth_cells,46187
rdp_eco,timed_endpoints,41533
rdp_eco,wire_length_um,4.36201e+06
