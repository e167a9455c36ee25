name,figure,value
dagupan_dir,bench_hit_latency_bank0_cycles,6
dagupan_dir,bench_hit_latency_bank1_cycles,6
dagupan_dir,bench_hit_latency_bank2_cycles,6
dagupan_dir,bench_hit_latency_bank3_cycles,6
dagupan_dir,bench_hit_latency_bank4_cycles,6
dagupan_dir,bench_hit_latency_bank5_cycles,6
dagupan_dir,bench_hit_latency_bank6_cycles,6
dagupan_dir,bench_hit_latency_bank7_cycles,6
dagupan_dir,bench_hit_latency_cycles,6
dagupan_dir,bench_hit_latency_spread_cycles,0
dagupan_dir,bench_miss_latency_cycles,33
dagupan_dir,bench_pass_latency_cycles,1
dagupan_dir,bench_pending_entries,8
dagupan_dir,bench_strided_lookups_per_cycle,3.744
dagupan_dir,cell_area_um2,12088.9
dagupan_dir,core_area_um2,53189.3
dagupan_dir,die_area_um2,55440.4
dagupan_dir,excepted_endpoints,6626
dagupan_dir,exceptions,15
dagupan_dir,hold_slack_ns,1.4e-05
dagupan_dir,max_delays_ns,1
dagupan_dir,period_ns,1
dagupan_dir,power_mw,131.105
dagupan_dir,setup_slack_ns,0.009263
dagupan_dir,synth_cells,75590
dagupan_dir,timed_endpoints,56880
dagupan_dir,wire_length_um,865223
dagupan_dir_fast,bench_hit_latency_bank0_cycles,6
dagupan_dir_fast,bench_hit_latency_bank1_cycles,6
dagupan_dir_fast,bench_hit_latency_bank2_cycles,6
dagupan_dir_fast,bench_hit_latency_bank3_cycles,6
dagupan_dir_fast,bench_hit_latency_bank4_cycles,6
dagupan_dir_fast,bench_hit_latency_bank5_cycles,6
dagupan_dir_fast,bench_hit_latency_bank6_cycles,6
dagupan_dir_fast,bench_hit_latency_bank7_cycles,6
dagupan_dir_fast,bench_hit_latency_cycles,6
dagupan_dir_fast,bench_hit_latency_spread_cycles,0
dagupan_dir_fast,bench_lookups_per_cycle,2.048
dagupan_dir_fast,bench_miss_latency_cycles,33
dagupan_dir_fast,bench_pass_latency_cycles,1
dagupan_dir_fast,bench_pending_entries,8
dagupan_dir_fast,bench_retries,638
dagupan_dir_fast,bench_strided_lookups_per_cycle,3.744
dagupan_dir_fast,bench_window_end_ns,9445
dagupan_dir_fast,bench_window_start_ns,3986
dagupan_dir_fast,cell_area_um2,12088.9
dagupan_dir_fast,core_area_um2,53189.3
dagupan_dir_fast,die_area_um2,55440.4
dagupan_dir_fast,excepted_endpoints,6626
dagupan_dir_fast,exceptions,15
dagupan_dir_fast,hold_slack_ns,1.4e-05
dagupan_dir_fast,max_delays_ns,0.909
dagupan_dir_fast,period_ns,0.909
dagupan_dir_fast,setup_slack_ns,-0.081737
dagupan_dir_fast,synth_cells,75590
dagupan_dir_fast,timed_endpoints,56880
dagupan_dir_fast,wire_length_um,865223
