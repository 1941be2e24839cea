name,figure,value
tnr,bench_frame_4k_us,12651.6
tnr,bench_lane_util_pct,99.91
tnr,bench_large_lane_util_pct,99.98
tnr,cell_area_um2,7814.41
tnr,core_area_um2,29039.7
tnr,die_area_um2,29796.1
tnr,excepted_endpoints,0
tnr,exceptions,2
tnr,hold_slack_ns,0.005912
tnr,period_ns,1
tnr,power_mw,31.9442
tnr,setup_slack_ns,0.034608
tnr,synth_cells,43958
tnr,timed_endpoints,32560
tnr,wire_length_um,349874
tnr_1g2,bench_frame_4k_us,12651.6
tnr_1g2,bench_lane_util_pct,99.91
tnr_1g2,bench_large_lane_util_pct,99.98
tnr_1g2,cell_area_um2,8858.27
tnr_1g2,core_area_um2,29039.7
tnr_1g2,die_area_um2,29796.1
tnr_1g2,excepted_endpoints,0
tnr_1g2,exceptions,2
tnr_1g2,hold_slack_ns,0.007317
tnr_1g2,period_ns,0.833
tnr_1g2,power_mw,36.2148
tnr_1g2,setup_slack_ns,0.019364
tnr_1g2,synth_cells,51536
tnr_1g2,timed_endpoints,34368
tnr_1g2,wire_length_um,380352
tnr_l2,bench_frame_4k_us,6446.5
tnr_l2,bench_lane_util_pct,99.57
tnr_l2,bench_large_lane_util_pct,98.05
tnr_l2,cell_area_um2,9222
tnr_l2,core_area_um2,32166.4
tnr_l2,die_area_um2,32962.2
tnr_l2,excepted_endpoints,0
tnr_l2,exceptions,2
tnr_l2,hold_slack_ns,0.006047
tnr_l2,period_ns,1
tnr_l2,power_mw,32.8367
tnr_l2,setup_slack_ns,0.040946
tnr_l2,synth_cells,53114
tnr_l2,timed_endpoints,35164
tnr_l2,wire_length_um,404406
