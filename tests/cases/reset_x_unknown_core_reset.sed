/u_core_reset_sync\.reset_stage_reg\[0\] /,/);/{
  s/\.D([^)]*)/.D(1'bx)/
}
