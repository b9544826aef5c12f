name,figure,value
rdp,bench_pair_cycles,2600
rdp,cell_area_um2,1.23678e+06
rdp,core_area_um2,5.04772e+06
rdp,die_area_um2,5.1493e+06
rdp,excepted_endpoints,6402
rdp,exceptions,16
rdp,hold_slack_ns,0.100547
rdp,max_delays_ns,67.575
rdp,period_ns,7.575
rdp,power_mw,20.3567
rdp,setup_slack_ns,0.056181
rdp,synth_cells,54259
rdp,timed_endpoints,44809
rdp,wire_length_um,4.67637e+06
rdp_eco,bench_pair_cycles,2600
rdp_eco,cell_area_um2,1.23678e+06
rdp_eco,core_area_um2,5.04772e+06
rdp_eco,die_area_um2,5.1493e+06
rdp_eco,eco_cells_added_or_moved,0
rdp_eco,excepted_endpoints,6404
rdp_eco,exceptions,16
rdp_eco,hold_slack_ns,0.099812
rdp_eco,max_delays_ns,67.575
rdp_eco,period_ns,7.575
rdp_eco,power_mw,20.3657
rdp_eco,setup_slack_ns,0.05618
rdp_eco,synth_cells,54303
rdp_eco,timed_endpoints,44815
rdp_eco,wire_length_um,4.69327e+06
