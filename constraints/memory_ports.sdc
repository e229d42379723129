# MEMORY PORT BUDGETS
set memory_outside [at_mean_arrival mem_clk]
set memory_period [get_property [get_clocks mem_clk] period]

# Reads out and returns in, south
set_input_delay {*}$memory_outside -max [expr {0.40 * $memory_period}] [get_ports -filter {direction == input} {mrd_* mrt_*}]
set_input_delay {*}$memory_outside -min 0 [get_ports -filter {direction == input} {mrd_* mrt_*}]
set_output_delay {*}$memory_outside -max [expr {0.40 * $memory_period}] [get_ports -filter {direction == output} {mrd_* mrt_*}]
set_output_delay {*}$memory_outside -min 0 [get_ports -filter {direction == output} {mrd_* mrt_*}]
