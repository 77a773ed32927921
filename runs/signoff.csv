name,figure,value
roi_hub,bench_cycles,3007
roi_hub,bench_data_latency_cycles,13
roi_hub,bench_header_latency_cycles,7
roi_hub,bench_records_per_kcycle,3357
roi_hub,cell_area_um2,9367.93
roi_hub,core_area_um2,65554
roi_hub,die_area_um2,67071.8
roi_hub,excepted_endpoints,1620
roi_hub,exceptions,22
roi_hub,hold_slack_ns,0.00556
roi_hub,max_delays_ns,14.99
roi_hub,period_ns,0.998
roi_hub,power_mw,109.782
roi_hub,setup_slack_ns,-0.083606
roi_hub,synth_cells,52236
roi_hub,timed_endpoints,41208
roi_hub,wire_length_um,773245
roi_lane,bench_cycles,3007
roi_lane,bench_data_latency_cycles,13
roi_lane,bench_header_latency_cycles,7
roi_lane,bench_records_per_kcycle,3357
roi_lane,cell_area_um2,2758.29
roi_lane,core_area_um2,4598.21
roi_lane,die_area_um2,4968.31
roi_lane,excepted_endpoints,390
roi_lane,exceptions,18
roi_lane,hold_slack_ns,0.006817
roi_lane,max_delays_ns,7.594
roi_lane,period_ns,0.998
roi_lane,power_mw,6.89425
roi_lane,setup_slack_ns,0.022207
roi_lane,synth_cells,19793
roi_lane,timed_endpoints,11608
roi_lane,wire_length_um,99723.9
