name,figure,value
rdp,bench_pair_cycles,2600
rdp,cell_area_um2,1.11632e+06
rdp,core_area_um2,5.04772e+06
rdp,die_area_um2,5.1493e+06
rdp,excepted_endpoints,5780
rdp,exceptions,16
rdp,hold_slack_ns,0.03509
rdp,max_delays_ns,68.333
rdp,period_ns,8.333
rdp,power_mw,41.8425
rdp,setup_slack_ns,-2.22664
rdp,synth_cells,45594
rdp,timed_endpoints,40734
rdp,wire_length_um,4.36891e+06
