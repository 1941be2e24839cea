name,figure,value
tnr,bench_frame_4k_us,12638.6
tnr,bench_lane_util_pct,100.02
tnr,bench_large_lane_util_pct,100.02
tnr,cell_area_um2,7954.94
tnr,core_area_um2,29039.7
tnr,die_area_um2,29796.1
tnr,excepted_endpoints,0
tnr,exceptions,2
tnr,hold_slack_ns,0.004228
tnr,period_ns,1
tnr,power_mw,31.9634
tnr,setup_slack_ns,0.041973
tnr,synth_cells,45889
tnr,timed_endpoints,32610
tnr,wire_length_um,357191
tnr_1g2,bench_frame_4k_us,12638.6
tnr_1g2,bench_lane_util_pct,100.02
tnr_1g2,bench_large_lane_util_pct,100.02
tnr_1g2,cell_area_um2,8712.07
tnr_1g2,core_area_um2,29039.7
tnr_1g2,die_area_um2,29796.1
tnr_1g2,excepted_endpoints,0
tnr_1g2,exceptions,2
tnr_1g2,hold_slack_ns,0.005843
tnr_1g2,period_ns,0.833
tnr_1g2,power_mw,36.2617
tnr_1g2,setup_slack_ns,0.015043
tnr_1g2,synth_cells,50147
tnr_1g2,timed_endpoints,34416
tnr_1g2,wire_length_um,382202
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
