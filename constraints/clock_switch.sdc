# CLOCK SWITCH
# The input of the switch's output gate (AO222) that a leg's enable gate drives.
proc output_gate_pin {enable_gate} {
    set driven [get_nets -of_objects [get_pins u_clock_switch.$enable_gate/Y]]
    foreach pin [get_pins -of_objects $driven] {
        if {[get_full_name [get_cells -of_objects $pin]] eq "u_clock_switch.u_output_gate"} { return $pin }
    }
    error "no input of u_clock_switch.u_output_gate is driven by u_clock_switch.$enable_gate"
}
