name,figure,value
tnr,bench_frame_4k_us,12651.6
tnr,bench_lane_util_pct,99.91
tnr,bench_large_lane_util_pct,99.98
tnr,cell_area_um2,7691.49
tnr,core_area_um2,29039.7
tnr,die_area_um2,29796.1
tnr,excepted_endpoints,0
tnr,exceptions,2
tnr,hold_slack_ns,0.005471
tnr,period_ns,1
tnr,power_mw,40.8016
tnr,setup_slack_ns,0.034998
tnr,synth_cells,43753
tnr,timed_endpoints,32548
tnr,wire_length_um,340159
