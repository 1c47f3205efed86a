name,figure,value
jtx_lane,bench_cycles,2293
jtx_lane,bench_text_bytes_per_cycle,31.2
jtx_lane,cell_area_um2,10149.8
jtx_lane,core_area_um2,38071.3
jtx_lane,die_area_um2,39876.9
jtx_lane,excepted_endpoints,0
jtx_lane,exceptions,2
jtx_lane,hold_slack_ns,0.000336
jtx_lane,period_ns,0.941
jtx_lane,power_mw,75.7844
jtx_lane,setup_slack_ns,0.015416
jtx_lane,synth_cells,64958
jtx_lane,timed_endpoints,42968
jtx_lane,wire_length_um,538058
jtx_top,bench_cycles,1682
jtx_top,bench_egress_bytes_per_cycle,126.08
jtx_top,bench_latency_worst_cycles,0
jtx_top,bench_window_end_ns,1359
jtx_top,bench_window_start_ns,211
jtx_top,cell_area_um2,15139
jtx_top,core_area_um2,435392
jtx_top,die_area_um2,438723
jtx_top,excepted_endpoints,16
jtx_top,exceptions,4
jtx_top,hold_slack_ns,-0.037626
jtx_top,period_ns,0.941
jtx_top,power_mw,683.038
jtx_top,setup_slack_ns,-0.036982
jtx_top,synth_cells,47435
jtx_top,timed_endpoints,67280
