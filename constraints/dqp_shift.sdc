# CLOCKS
source constraints/scan_clock.sdc

# CASE ANALYSIS
# Test mode: every test mux passes scan_clk, and the clock switch's output gate passes it alone.
set_case_analysis 1 [get_ports scan_mode]

# scan_enable gets no case analysis. With a constant 1 on an ICG's test pin the timer drops the gate's
# CLK to GCLK arc, and every gated register lost its clock. It is timed as a port at scan_clk instead,
# as the tester drives it between shift and capture, so both the scan and the functional inputs of
# every flop are held to the scan_clk period.

# ENVIRONMENT
source constraints/derates.sdc
source constraints/boundary.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source constraints/shift_ports.sdc
