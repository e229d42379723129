# CROSSINGS
# The core, memory and ring clocks are unrelated, and so are the two legs of the clock switch. Every path
# between them ends in the first flop of a two-flop synchronizer, or in a register whose source is held
# still while it is sampled. Each is bounded by one period of the faster clock without clock latency, and
# its hold check is dropped because the clocks have no phase relation.
set core_period [get_property [get_clocks $core_clock] period]
set fast_period [get_property [get_clocks core_fast] period]
set slow_period [get_property [get_clocks core_slow] period]
set memory_period [get_property [get_clocks mem_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# OpenROAD matches the names from its database unescaped and the plain timer matches them escaped, hence
# two patterns for the first stage of each dqp_sync.
proc first_stages {args} {
    set found {}
    foreach wrapper $args {
        set stages [get_cells -quiet [list $wrapper.sync_stage?0?.* [string cat $wrapper {.sync_stage\[0\].*}]]]
        if {![llength $stages]} { error "no first synchronizer stage found under $wrapper" }
        lappend found {*}$stages
    }
    return $found
}

# CLOCK SWITCH LEGS
# The ring station's select enters a synchronizer on each leg.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_clock_switch.u_fast_select_sync0]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_clock_switch.u_fast_select_sync0]
set_max_delay $slow_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_clock_switch.u_slow_select_sync0]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_clock_switch.u_slow_select_sync0]

# Each leg's enable enters a synchronizer on the other leg, so that one leg starts only after the other
# has stopped.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks core_fast] -to [get_cells u_clock_switch.u_slow_peer_sync0]
set_false_path -hold -from [get_clocks core_fast] -to [get_cells u_clock_switch.u_slow_peer_sync0]
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks core_slow] -to [get_cells u_clock_switch.u_fast_peer_sync0]
set_false_path -hold -from [get_clocks core_slow] -to [get_cells u_clock_switch.u_fast_peer_sync0]

# The switch's own scan chain passes from the fast leg's enable flop into the slow leg. That path is idle
# while scan_enable is low, and is bounded like the enable.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks core_fast] -to [get_pins u_clock_switch.u_slow_core_reset_sync0/SI]
set_false_path -hold -from [get_clocks core_fast] -to [get_pins u_clock_switch.u_slow_core_reset_sync0/SI]

# Both leg enables are read back by the ring station through a synchronizer.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks core_fast] -to [first_stages u_ring_station.u_clock_status_sync]
set_false_path -hold -from [get_clocks core_fast] -to [first_stages u_ring_station.u_clock_status_sync]
set_max_delay $slow_period -ignore_clock_latency -from [get_clocks core_slow] -to [first_stages u_ring_station.u_clock_status_sync]
set_false_path -hold -from [get_clocks core_slow] -to [first_stages u_ring_station.u_clock_status_sync]

# CORE AND MEMORY CLOCK
set core_memory_bound [expr {min($core_period, $memory_period)}]
set into_memory [first_stages u_read_crossing.u_write_pointer_sync u_read_crossing.u_core_reset_sync u_return_crossing.u_read_pointer_sync]
set into_core [first_stages u_read_crossing.u_memory_reset_sync u_read_crossing.u_read_pointer_sync u_return_crossing.u_write_pointer_sync]

# Gray pointers and each side's synchronized reset enter synchronizers on the other side.
set_max_delay $core_memory_bound -ignore_clock_latency -from [get_clocks $core_clock] -to $into_memory
set_false_path -hold -from [get_clocks $core_clock] -to $into_memory
set_max_delay $core_memory_bound -ignore_clock_latency -from [get_clocks mem_clk] -to $into_core
set_false_path -hold -from [get_clocks mem_clk] -to $into_core

# A read FIFO word is loaded into the mrd register only once the synchronized write pointer shows it,
# and it stays unchanged until the read pointer has passed it.
set_max_delay $core_memory_bound -ignore_clock_latency -from [get_cells u_read_crossing.fifo_entry*] -to [get_clocks mem_clk]
set_false_path -hold -from [get_cells u_read_crossing.fifo_entry*] -to [get_clocks mem_clk]

# CORE AND RING CLOCK
set core_ring_bound [expr {min($core_period, $ring_period)}]
set into_ring [first_stages u_ring_station.u_status_sync u_ring_station.u_acknowledge_sync]
set from_ring [first_stages u_counters.u_port_hold_sync u_counters.u_read_request_sync]

# Core status and the counter read acknowledge enter the ring station's synchronizers, and port hold
# and the counter read request enter the core's.
set_max_delay $core_ring_bound -ignore_clock_latency -from [get_clocks $core_clock] -to $into_ring
set_false_path -hold -from [get_clocks $core_clock] -to $into_ring
set_max_delay $core_ring_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $from_ring
set_false_path -hold -from [get_clocks ring_clk] -to $from_ring

# A counter value stays in its register from the acknowledge toggle until the next read request, and the
# ring station takes it only after the acknowledge has been synchronized.
set_max_delay $core_ring_bound -ignore_clock_latency -from [get_cells u_counters.read_data*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells u_counters.read_data*] -to [get_clocks ring_clk]

# The counter index is written before the read request toggles and holds until the acknowledge returns,
# so the core samples it only while it is still.
set_max_delay $core_ring_bound -ignore_clock_latency -from [get_cells u_ring_station.read_index*] -to [get_clocks $core_clock]
set_false_path -hold -from [get_cells u_ring_station.read_index*] -to [get_clocks $core_clock]

# RESET INPUTS
# The resets are asynchronous and reach only the first flops of reset synchronizers. core_rst_n and
# ring_rst_n also enter both legs of the clock switch, so they are held to the core_fast period.
set_max_delay $fast_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_max_delay $memory_period -ignore_clock_latency -from [get_ports mem_rst_n]
