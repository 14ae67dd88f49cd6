name,figure,value
bin_lane,bench_drain_prim_per_kcycle,2000
bin_lane,bench_list_tri_per_kcycle,658
bin_lane,bench_strip_tri_per_kcycle,992
bin_lane,bench_transform_units,2
bin_lane,cell_area_um2,8430.84
bin_lane,core_area_um2,15930.5
bin_lane,die_area_um2,16514
bin_lane,excepted_endpoints,0
bin_lane,exceptions,2
bin_lane,hold_slack_ns,0.002082
bin_lane,period_ns,0.714
bin_lane,power_mw,105.072
bin_lane,setup_slack_ns,0.006004
bin_lane,synth_cells,46146
bin_lane,timed_endpoints,52058
bin_lane,wire_length_um,283844
bin_lane_eco,bench_drain_prim_per_kcycle,2000
bin_lane_eco,bench_list_tri_per_kcycle,658
bin_lane_eco,bench_strip_tri_per_kcycle,992
bin_lane_eco,bench_transform_units,2
bin_lane_eco,cell_area_um2,9510.32
bin_lane_eco,core_area_um2,15930.5
bin_lane_eco,die_area_um2,16514
bin_lane_eco,excepted_endpoints,0
bin_lane_eco,exceptions,2
bin_lane_eco,hold_slack_ns,0.003331
bin_lane_eco,period_ns,0.714
bin_lane_eco,power_mw,106.234
bin_lane_eco,setup_slack_ns,0.003287
bin_lane_eco,synth_cells,55510
bin_lane_eco,timed_endpoints,52058
bin_lane_eco,wire_length_um,346612
caribou_bin,bench_drain_prim_per_kcycle,2000
caribou_bin,bench_list_tri_per_kcycle,658
caribou_bin,bench_strip_tri_per_kcycle,992
caribou_bin,bench_transform_units,2
caribou_bin,cell_area_um2,12681.8
caribou_bin,core_area_um2,115188
caribou_bin,die_area_um2,116708
caribou_bin,excepted_endpoints,2020
caribou_bin,exceptions,8
caribou_bin,hold_slack_ns,0.002653
caribou_bin,list_rate_margin,74
caribou_bin,max_delays_ns,0.714
caribou_bin,period_ns,0.714
caribou_bin,power_mw,692.212
caribou_bin,setup_slack_ns,0.007838
caribou_bin,synth_cells,50237
caribou_bin,timed_endpoints,81780
caribou_bin,wire_length_um,799673
caribou_bin_eco,bench_drain_prim_per_kcycle,2000
caribou_bin_eco,bench_list_tri_per_kcycle,658
caribou_bin_eco,bench_strip_tri_per_kcycle,992
caribou_bin_eco,bench_transform_units,2
caribou_bin_eco,cell_area_um2,12728.2
caribou_bin_eco,core_area_um2,115188
caribou_bin_eco,die_area_um2,116708
caribou_bin_eco,excepted_endpoints,2020
caribou_bin_eco,exceptions,8
caribou_bin_eco,hold_slack_ns,0.003209
caribou_bin_eco,list_rate_margin,74
caribou_bin_eco,max_delays_ns,0.714
caribou_bin_eco,period_ns,0.714
caribou_bin_eco,power_mw,697.099
caribou_bin_eco,setup_slack_ns,0.004604
caribou_bin_eco,synth_cells,50469
caribou_bin_eco,timed_endpoints,81780
caribou_bin_eco,wire_length_um,801227
