/u_clock_switch.u_output_gate /,/);/{
  s/\.A2([^)]*)/.A2(fast_active)/
  s/\.B2([^)]*)/.B2(slow_active)/
}
