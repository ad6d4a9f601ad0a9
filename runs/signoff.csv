name,figure,value
mrs_rank,bench_cycles,6485
mrs_rank,bench_read_bursts_per_1000_cycles,500
mrs_rank,bench_read_latency_cycles,11
mrs_rank,bench_read_order_wait_cycles,43
mrs_rank,bench_steady_end_ns,2122
mrs_rank,bench_steady_start_ns,1122
mrs_rank,bench_write_bursts_per_1000_cycles,99
mrs_rank,cell_area_um2,6175.18
mrs_rank,core_area_um2,10025.4
mrs_rank,die_area_um2,10483.6
mrs_rank,excepted_endpoints,722
mrs_rank,exceptions,16
mrs_rank,hold_slack_ns,-0.000302
mrs_rank,max_delays_ns,1.7
mrs_rank,period_ns,1
mrs_rank,power_mw,11.257
mrs_rank,setup_slack_ns,0.007379
mrs_rank,synth_cells,41453
mrs_rank,timed_endpoints,26754
mrs_rank,wire_length_um,287647
