name,figure,value
dqp,bench_burst_deq_per_cycle,1
dqp,bench_cycles,14393
dqp,bench_hit_wait_cycles_multi_cell_100,256
dqp,bench_hit_wait_cycles_multi_cell_80,256
dqp,bench_hold_take_with_d5,3
dqp,bench_memory_latency_cycles,11
dqp,bench_returned_not_ready_cycles_seed_10,44
dqp,bench_returned_not_ready_cycles_seed_9,72
dqp,bench_sustained_deq_per_cycle,0.511
dqp,cell_area_um2,16912.7
dqp,core_area_um2,45916.5
dqp,die_area_um2,48212
dqp,excepted_endpoints,17634
dqp,exceptions,42
dqp,hold_slack_ns,0.002369
dqp,max_delays_ns,8.2221
dqp,period_ns,0.8888
dqp,power_mw,93.2237
dqp,setup_slack_ns,0.001271
dqp,synth_cells,105552
dqp,timed_endpoints,96442
dqp,wire_length_um,1.10748e+06
