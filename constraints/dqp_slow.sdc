set core_clock core_slow    ;# clock of the core tree and the core ports

# CLOCKS
source constraints/functional_clocks.sdc
source constraints/clock_switch.sdc

# CASE ANALYSIS
# Functional mode: the test muxes pass the functional clocks and the scan flops load their D inputs.
set_case_analysis 0 [get_ports scan_mode]

# No shifting in functional mode, and the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_enable]

# SLOW runs the core tree on core_slow. The fast leg's enable is held low at the output gate, so core_fast
# stops at the switch and clocks only the fast leg's own flops.
set_case_analysis 0 [output_gate_pin u_fast_enable_gate]

# ENVIRONMENT
source constraints/derates.sdc
source constraints/boundary.sdc

# PORT BUDGETS
# at_mean_arrival measures the built tree, so it follows every clock, case analysis, derate, driver and load.
source /opt/signoff/sdc.tcl
source constraints/core_ports.sdc
source constraints/memory_ports.sdc
source constraints/ring_ports.sdc
source constraints/scan_ports.sdc

# CROSSINGS
source constraints/crossings.sdc
