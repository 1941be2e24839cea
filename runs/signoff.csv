name,figure,value
tnr,bench_frame_4k_us,12651.6
tnr,bench_lane_util_pct,99.91
tnr,bench_large_lane_util_pct,99.98
tnr,cell_area_um2,7892.36
tnr,core_area_um2,29039.7
tnr,die_area_um2,29796.1
tnr,excepted_endpoints,0
tnr,exceptions,2
tnr,hold_slack_ns,0.006867
tnr,period_ns,1
tnr,power_mw,40.5841
tnr,setup_slack_ns,0.038199
tnr,synth_cells,44079
tnr,timed_endpoints,32536
tnr,wire_length_um,362237
tnr_l2,bench_frame_4k_us,6446.5
tnr_l2,bench_lane_util_pct,99.57
tnr_l2,bench_large_lane_util_pct,98.05
tnr_l2,cell_area_um2,9247.77
tnr_l2,core_area_um2,32166.4
tnr_l2,die_area_um2,32962.2
tnr_l2,excepted_endpoints,0
tnr_l2,exceptions,2
tnr_l2,hold_slack_ns,0.006076
tnr_l2,period_ns,1
tnr_l2,power_mw,38.9112
tnr_l2,setup_slack_ns,0.044676
tnr_l2,synth_cells,53535
tnr_l2,timed_endpoints,35140
tnr_l2,wire_length_um,403454
