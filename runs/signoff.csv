name,figure,value
wba_lane,bench_line_bytes_per_cycle,23.995
wba_lane,cell_area_um2,3007.18
wba_lane,core_area_um2,6610.08
wba_lane,die_area_um2,7025.2
wba_lane,excepted_endpoints,216
wba_lane,exceptions,16
wba_lane,hold_slack_ns,0.002163
wba_lane,max_delays_ns,1.25
wba_lane,period_ns,1.25
wba_lane,power_mw,11.0947
wba_lane,setup_slack_ns,0.263634
wba_lane,synth_cells,15993
wba_lane,timed_endpoints,20608
wba_lane,wire_length_um,112447
wba_top,bench_line_bytes_per_cycle,23.995
wba_top,cell_area_um2,11407.6
wba_top,core_area_um2,112277
wba_top,die_area_um2,113706
wba_top,excepted_endpoints,264
wba_top,exceptions,16
wba_top,hold_slack_ns,0.005241
wba_top,max_delays_ns,1.25
wba_top,period_ns,1.25
wba_top,power_mw,257.309
wba_top,setup_slack_ns,0.000898
wba_top,synth_cells,62537
wba_top,timed_endpoints,58948
wba_top,wire_length_um,811521
