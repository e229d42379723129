name,figure,value
dqp,bench_burst_deq_per_cycle,1
dqp,bench_cycles,14393
dqp,bench_hold_take_with_d5,4
dqp,bench_memory_latency_cycles,11
dqp,bench_sustained_deq_per_cycle,0.511
dqp,cell_area_um2,16289.5
dqp,core_area_um2,45916.5
dqp,die_area_um2,48212
dqp,excepted_endpoints,17215
dqp,exceptions,42
dqp,hold_slack_ns,0.003037
dqp,max_delays_ns,8.2221
dqp,period_ns,0.8888
dqp,power_mw,90.5284
dqp,setup_slack_ns,0.003968
dqp,synth_cells,101667
dqp,timed_endpoints,94155
dqp,wire_length_um,1.04769e+06
