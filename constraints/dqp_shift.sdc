# CLOCKS
source constraints/scan_clock.sdc

# CASE ANALYSIS
# Test mode: every test mux passes scan_clk, and the clock switch's output gate passes it alone.
set_case_analysis 1 [get_ports scan_mode]

# SHIFT holds scan_enable high, so every scan flop takes its scan input. The constant goes on the
# flops' SE pins rather than on the port, because with a constant on an ICG's test pin the timer
# drops the gate's clock arc, and every gated register would lose its clock.
set scan_enable_pins {}
foreach flop [all_registers -edge_triggered] {
    set pin [get_pins -quiet [get_full_name $flop]/SE]
    if {[llength $pin] > 0} { lappend scan_enable_pins $pin }
}
set_case_analysis 1 $scan_enable_pins

# SHIFT EXCEPTIONS
# With SE high a scan flop takes SI, and its D input is not selected. The kit gives the checks on D
# only under "!SE", but the timer does not apply these conditions, so it would time every
# functional path and crossing against scan_clk. Hold repair in SHIFT then put delay cells on
# 2,985 functional paths, up to 477 ps each, which FAST would pay for. Paths into D are not timed
# in SHIFT, because the specification gives scan_clk to shift alone.
# The reset synchronizers' first stages keep the bound that the reset inputs get below.
set reset_first_stages {^(u_clock_switch\.u_\w+_reset_sync0|u_(core|mem|ring)_reset_sync\.reset_stage_reg\[0\])$}
set scan_data_pins {}
set reset_stages 0
foreach flop [all_registers -edge_triggered] {
    set name [get_full_name $flop]
    if {[llength [get_pins -quiet $name/SE]] == 0} {
        continue
    }
    if {[regexp $reset_first_stages $name]} {
        incr reset_stages
        continue
    }
    lappend scan_data_pins [get_pins $name/D]
}
if {$reset_stages != 7} {
    error "shift constraints: $reset_stages reset synchronizer first stages found, 7 expected"
}
set_false_path -to $scan_data_pins

# ENVIRONMENT
source constraints/derates.sdc
source constraints/boundary.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source constraints/shift_ports.sdc
