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
dagupan_dir,bench_lookups_per_cycle,2.071
dagupan_dir,bench_miss_latency_cycles,33
dagupan_dir,bench_pass_latency_cycles,1
dagupan_dir,bench_pending_entries,8
dagupan_dir,bench_retries,272
dagupan_dir,bench_strided_lookups_per_cycle,3.744
dagupan_dir,bench_window_end_ns,10376
dagupan_dir,bench_window_start_ns,4376
dagupan_dir,cell_area_um2,12142.7
dagupan_dir,core_area_um2,53189.3
dagupan_dir,die_area_um2,55440.4
dagupan_dir,excepted_endpoints,6630
dagupan_dir,exceptions,14
dagupan_dir,hold_slack_ns,0.001564
dagupan_dir,max_delays_ns,1
dagupan_dir,period_ns,1
dagupan_dir,power_mw,131.998
dagupan_dir,setup_slack_ns,0.006843
dagupan_dir,synth_cells,75879
dagupan_dir,timed_endpoints,56878
dagupan_dir,wire_length_um,862318
