# CORE CLOCKS
create_clock -name core_fast -period 888.8 [get_ports core_fast]
create_clock -name core_slow -period 1333.3 [get_ports core_slow]

# The two core clocks are exclusive only behind the clock switch, where each mode's case analysis lets one
# of them through. They get no clock group, because the switch's legs exchange their enables through
# synchronizers, and a group would remove the bound on those paths.

# MEMORY CLOCK
create_clock -name mem_clk -period 1000 [get_ports mem_clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# UNCERTAINTY
# Setup takes 3% of each period, rounded up to the next 0.1 ps.
foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {ceil(0.3 * [get_property $clock period]) / 10.0}] $clock
    set_clock_uncertainty -hold 8 $clock
}
