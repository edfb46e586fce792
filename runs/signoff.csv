name,figure,value
eq_lane,bench_cycles,5271
eq_lane,bench_dfe_loop_cycles,1
eq_lane,bench_grant_latency_cycles,8
eq_lane,bench_lms_latency_cycles,10
eq_lane,bench_steady_end_ns,1422.8
eq_lane,bench_steady_start_ns,625.4
eq_lane,bench_throughput_gbps,199.1
eq_lane,cell_area_um2,4383
eq_lane,core_area_um2,7625.46
eq_lane,die_area_um2,7975.38
eq_lane,excepted_endpoints,292
eq_lane,exceptions,10
eq_lane,hold_slack_ns,0.006489
eq_lane,max_delays_ns,0.884
eq_lane,period_ns,0.884
eq_lane,power_mw,19.9066
eq_lane,setup_slack_ns,0.011444
eq_lane,synth_cells,26871
eq_lane,timed_endpoints,16498
eq_lane,wire_length_um,175212
lantana_eq,bench_cycles,5271
lantana_eq,bench_dfe_loop_cycles,1
lantana_eq,bench_grant_latency_cycles,8
lantana_eq,bench_grant_msgs_per_mac_cycle,0.727
lantana_eq,bench_lms_latency_cycles,10
lantana_eq,bench_steady_end_ns,1422.8
lantana_eq,bench_steady_start_ns,625.4
lantana_eq,bench_throughput_gbps,199.1
lantana_eq,cell_area_um2,5528.55
lantana_eq,core_area_um2,95281
lantana_eq,die_area_um2,96606.5
lantana_eq,excepted_endpoints,1174
lantana_eq,exceptions,12
lantana_eq,hold_slack_ns,0.009896
lantana_eq,max_delays_ns,0.884
lantana_eq,period_ns,0.884
lantana_eq,power_mw,235.631
lantana_eq,setup_slack_ns,0.005744
lantana_eq,synth_cells,30976
lantana_eq,timed_endpoints,34678
lantana_eq,wire_length_um,443592
