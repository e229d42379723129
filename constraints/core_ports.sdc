# CORE PORT BUDGETS
# Budgets count from the mean arrival of the core clock at the registers, or from its port before the tree is built.
set core_outside [at_mean_arrival $core_clock]
set core_period [get_property [get_clocks $core_clock] period]

# Dequeue commands, west
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports -filter {direction == input} deq_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter {direction == input} deq_*]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports -filter {direction == output} deq_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter {direction == output} deq_*]

# List-append notices, west
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports -filter {direction == input} ntc_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter {direction == input} ntc_*]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports -filter {direction == output} ntc_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter {direction == output} ntc_*]

# Responses, east
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports -filter {direction == input} rsp_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter {direction == input} rsp_*]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports -filter {direction == output} rsp_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter {direction == output} rsp_*]
