name,figure,value
eq_lane,bench_cycles,5271
eq_lane,bench_dfe_loop_cycles,1
eq_lane,bench_grant_latency_cycles,8
eq_lane,bench_lms_latency_cycles,10
eq_lane,bench_steady_end_ns,1422.8
eq_lane,bench_steady_start_ns,625.4
eq_lane,bench_throughput_gbps,199.1
eq_lane,cell_area_um2,4404.08
eq_lane,core_area_um2,7678.41
eq_lane,die_area_um2,8029.26
eq_lane,excepted_endpoints,268
eq_lane,exceptions,10
eq_lane,hold_slack_ns,0.008571
eq_lane,max_delays_ns,0.884
eq_lane,period_ns,0.884
eq_lane,power_mw,20.0329
eq_lane,setup_slack_ns,0.019302
eq_lane,synth_cells,27165
eq_lane,timed_endpoints,16490
eq_lane,wire_length_um,176813
