name,figure,value
rtm,bench_bist_cycles,5149
rtm,bench_bist_register_cycles,5143
rtm,bench_busy_slots_max,51
rtm,bench_completion_latency_max,31
rtm,bench_cycles,29065
rtm,bench_egress_latency_max_cycles,5
rtm,bench_egress_per_cycle,1.987
rtm,bench_egress_window_cycles,7385
rtm,bench_free_segments_min,224
rtm,bench_idle_write_latency_cycles,22
rtm,bench_short_egress_per_cycle,0.776
rtm,bench_short_window_cycles,2990
rtm,bench_short_writes_per_cycle,0.1035
rtm,cell_area_um2,23026.4
rtm,core_area_um2,110062
rtm,die_area_um2,111506
rtm,excepted_endpoints,604
rtm,exceptions,19
rtm,hold_slack_ns,0.007055
rtm,max_delays_ns,2.101
rtm,period_ns,0.851
rtm,power_mw,353.125
rtm,setup_slack_ns,0.021472
rtm,synth_cells,114777
rtm,timed_endpoints,201636
rtm,wire_length_um,2.80158e+06
