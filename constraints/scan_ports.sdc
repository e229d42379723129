# SCAN PORTS IN FUNCTIONAL MODES
# With scan_mode and scan_enable low, scan_in reaches only scan inputs that no flop selects and scan_out
# carries no function, so neither gets a budget here. Their paths are only bounded, by the half of
# scan_clk that SHIFT gives them, since the chains that start and end there lie in every clock domain.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
