# CLOCKS
source constraints/scan_clock.sdc

# CASE ANALYSIS
# Test mode: every test mux passes scan_clk, and the clock switch's output gate passes it alone.
set_case_analysis 1 [get_ports scan_mode]

# SHIFT times the chains, so every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_enable]

# ENVIRONMENT
source constraints/derates.sdc
source constraints/boundary.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source constraints/shift_ports.sdc
