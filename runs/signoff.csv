name,figure,value
mrs_rank,bench_cycles,6499
mrs_rank,bench_read_bursts_per_1000_cycles,500
mrs_rank,bench_read_latency_cycles,11
mrs_rank,bench_read_order_wait_cycles,43
mrs_rank,bench_steady_end_ns,2121
mrs_rank,bench_steady_start_ns,1121
mrs_rank,bench_write_bursts_per_1000_cycles,99
mrs_rank,cell_area_um2,6317.6
mrs_rank,core_area_um2,10120.6
mrs_rank,die_area_um2,10581.6
mrs_rank,excepted_endpoints,722
mrs_rank,exceptions,16
mrs_rank,hold_slack_ns,0.007971
mrs_rank,max_delays_ns,1.7
mrs_rank,period_ns,1
mrs_rank,power_mw,11.8436
mrs_rank,setup_slack_ns,0.007482
mrs_rank,synth_cells,42182
mrs_rank,timed_endpoints,26794
mrs_rank,wire_length_um,310044
mrs_top,bench_cycles,6499
mrs_top,bench_read_bursts_per_1000_cycles,500
mrs_top,bench_read_latency_cycles,11
mrs_top,bench_read_order_wait_cycles,43
mrs_top,bench_steady_end_ns,2121
mrs_top,bench_steady_start_ns,1121
mrs_top,bench_write_bursts_per_1000_cycles,99
mrs_top,cell_area_um2,2826.67
mrs_top,core_area_um2,56972.6
mrs_top,die_area_um2,58044.7
mrs_top,excepted_endpoints,68
mrs_top,exceptions,14
mrs_top,hold_slack_ns,0.004398
mrs_top,max_delays_ns,1
mrs_top,period_ns,1
mrs_top,power_mw,229.268
mrs_top,setup_slack_ns,0.016016
mrs_top,synth_cells,11168
mrs_top,timed_endpoints,25724
mrs_top,wire_length_um,367532
