/u_clock_switch.u_output_gate /,/);/{
  s/\.A2([^)]*)/.A2(\\u_clock_switch.fast_select_stage0_n )/
  s/\.B2([^)]*)/.B2(switch_select)/
}
