# RING PORT BUDGETS
set ring_outside [at_mean_arrival ring_clk]
set ring_period [get_property [get_clocks ring_clk] period]

# Register ring in and out, north
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports -filter {direction == input} {ring_in_* ring_out_*}]
set_input_delay {*}$ring_outside -min 0 [get_ports -filter {direction == input} {ring_in_* ring_out_*}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports -filter {direction == output} {ring_in_* ring_out_*}]
set_output_delay {*}$ring_outside -min 0 [get_ports -filter {direction == output} {ring_in_* ring_out_*}]
