s/^\(\s*\)SDFLx1_ASAP7_75t_R \(\\u_clock_switch\.u_\(fast\|slow\)_enable_flop \)/\1SDFHx1_ASAP7_75t_R \2/
