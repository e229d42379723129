# SHIFT PORT BUDGETS
# Every data port and scan_enable are timed at half of scan_clk. The clocks, scan_mode and the resets are left out.
set scan_outside [at_mean_arrival scan_clk]
set scan_period [get_property [get_clocks scan_clk] period]
set shift_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in {scan_clk core_fast core_slow mem_clk ring_clk scan_mode core_rst_n mem_rst_n ring_rst_n}} continue
    set port
}]

set_input_delay {*}$scan_outside -max [expr {0.50 * $scan_period}] $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max [expr {0.50 * $scan_period}] [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# RESET INPUTS
# The resets stay asynchronous in test mode. The clock switch samples them on the falling edge of
# scan_clk, so they are bounded by half its period rather than given a port budget.
set_max_delay [expr {0.50 * $scan_period}] -ignore_clock_latency -from [get_ports {core_rst_n mem_rst_n ring_rst_n}]
