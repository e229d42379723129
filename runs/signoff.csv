name,figure,value
dqp,bench_burst_deq_per_cycle,1
dqp,bench_cycles,14315
dqp,bench_sustained_deq_per_cycle,0.554
dqp,cell_area_um2,16337.3
dqp,core_area_um2,45916.5
dqp,die_area_um2,48212
dqp,excepted_endpoints,17184
dqp,exceptions,42
dqp,hold_slack_ns,-0.01715
dqp,max_delays_ns,8.2221
dqp,period_ns,0.8888
dqp,power_mw,85.1135
dqp,setup_slack_ns,-0.259116
dqp,synth_cells,101370
dqp,timed_endpoints,91328
dqp,wire_length_um,1.07232e+06
