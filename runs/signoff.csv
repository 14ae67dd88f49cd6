name,figure,value
bin_lane,bench_drain_prim_per_kcycle,1993
bin_lane,bench_list_tri_per_kcycle,660
bin_lane,bench_strip_tri_per_kcycle,1120
bin_lane,bench_transform_units,2
bin_lane,cell_area_um2,8324.58
bin_lane,core_area_um2,15930.5
bin_lane,die_area_um2,16514
bin_lane,excepted_endpoints,0
bin_lane,exceptions,2
bin_lane,hold_slack_ns,0.005585
bin_lane,period_ns,0.714
bin_lane,power_mw,104.9
bin_lane,setup_slack_ns,0.007152
bin_lane,synth_cells,45655
bin_lane,timed_endpoints,52074
bin_lane,wire_length_um,277651
