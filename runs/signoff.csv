name,figure,value
tnr,bench_frame_4k_us,13027.2
tnr,bench_lane_util_pct,96.99
tnr,bench_large_lane_util_pct,98.34
tnr,cell_area_um2,7931.77
tnr,core_area_um2,29039.7
tnr,die_area_um2,29796.1
tnr,excepted_endpoints,0
tnr,exceptions,2
tnr,hold_slack_ns,0.006175
tnr,period_ns,1
tnr,power_mw,31.9611
tnr,setup_slack_ns,0.033472
tnr,synth_cells,45149
tnr,timed_endpoints,32614
tnr,wire_length_um,355213
tnr_1g2,bench_frame_4k_us,13027.2
tnr_1g2,bench_lane_util_pct,96.99
tnr_1g2,bench_large_lane_util_pct,98.34
tnr_1g2,cell_area_um2,8717.62
tnr_1g2,core_area_um2,29039.7
tnr_1g2,die_area_um2,29796.1
tnr_1g2,excepted_endpoints,0
tnr_1g2,exceptions,2
tnr_1g2,hold_slack_ns,0.006458
tnr_1g2,period_ns,0.833
tnr_1g2,power_mw,36.3623
tnr_1g2,setup_slack_ns,0.019433
tnr_1g2,synth_cells,50700
tnr_1g2,timed_endpoints,34420
tnr_1g2,wire_length_um,383431
tnr_l2,bench_frame_4k_us,6421.1
tnr_l2,bench_lane_util_pct,99.98
tnr_l2,bench_large_lane_util_pct,98.16
tnr_l2,cell_area_um2,9298.16
tnr_l2,core_area_um2,32166.4
tnr_l2,die_area_um2,32962.2
tnr_l2,excepted_endpoints,0
tnr_l2,exceptions,2
tnr_l2,hold_slack_ns,0.005978
tnr_l2,period_ns,1
tnr_l2,power_mw,32.5914
tnr_l2,setup_slack_ns,0.026972
tnr_l2,synth_cells,54169
tnr_l2,timed_endpoints,35592
tnr_l2,wire_length_um,401167
