# SCAN

# Chains 0 to 12 share the core domain, chain 13 takes mem_clk and chain 14 ring_clk.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12}
set memory_chain 13
set ring_chain 14

# Each domain is known by the cell that drives its tree.
set domain_roots {
    core   u_clock_switch.u_output_gate
    memory u_mem_clock_mux.u_gate
    ring   u_ring_clock_mux.u_gate
}

# Height of the rows that a chain walks in a serpentine, in um
set scan_row_height 4.32
set scan_buffer_cell BUFx4_ASAP7_75t_R
set scan_out_gate_cell AND2x2_ASAP7_75t_R

# First flops of data and reset synchronizers, which no chain may end on
set synchronizer_first_stage {(sync_stage\[0\]|reset_stage_reg\[0\])}

# CTS

# The switch cells are written at RVT and swapped for their SLVT twins of the same footprint.
set clock_vt_swaps {
    u_clock_switch.u_output_gate AO222x2_ASAP7_75t_SL
    u_mem_clock_mux.u_gate       AO22x2_ASAP7_75t_SL
    u_ring_clock_mux.u_gate      AO22x2_ASAP7_75t_SL
}
set clock_gate_cell ICGx4_ASAP7_75t_SL

# The core clock ports each get an SLVT buffer ahead of the switch.
set clock_port_buffered {core_fast core_slow}
set clock_port_buffer BUFx6f_ASAP7_75t_SL

# Core leaves: gate clones and leaf buffers, at most cts_leaf_limit registers within a box of
# cts_leaf_spread um half perimeter. BUFx5 is within 2 ps of the SLVT clock gate at 4 to 14 fF.
set cts_leaf_limit 16
set cts_leaf_spread 24
set cts_leaf_buffer BUFx5_ASAP7_75t_SL
set cts_macro_leaf_buffer BUFx6f_ASAP7_75t_SL

# Core trunk from the output gate, on a double-spacing rule and routed on M6 and M7
set cts_trunk_buffer BUFx16f_ASAP7_75t_SL
set cts_trunk_step 110 ;# um between trunk buffers
set cts_trunk_layers {M6 M7}

# Core H-tree from the trunk's end, four children a buffer, one master for each level, then local buffers
set cts_htree_levels 3
# The H of the trunk's end and of the first level get two drivers each, one for each half
set cts_htree_split_levels 2
set cts_htree_buffers {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_tap_buffers {2 BUFx12f_ASAP7_75t_SL 1000 BUFx16f_ASAP7_75t_SL} ;# by local buffers driven
set cts_local_buffer BUFx16f_ASAP7_75t_SL
set cts_local_limit 12
set cts_local_spread 20
# A tap drives at most this many local buffers; more get a second tap buffer beside it
set cts_tap_local_limit 6
# Registers whose leaves hang on the tap's net, one local buffer earlier (none by default)
set cts_early_registers [expr {[info exists ::env(CTS_EARLY_REGISTERS)] ? $::env(CTS_EARLY_REGISTERS) : {}}]

# Balance at SS: slower masters for early taps and local buffers, in this order
set cts_tap_balance_masters {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL}
set cts_local_balance_masters {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set cts_balance_tolerance 6
set cts_balance_quantile 0.9
set cts_balance_rounds 4

set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_macro_buffer BUFx12f_ASAP7_75t_SL
set cts_macro_reach 40 ;# um from a macro clock pin to its leaf, beyond which it gets two buffers
set cts_cluster_size 10
set cts_cluster_diameter 30
set cts_clock_wire_layer M5
set cts_gate_cluster_size 10
set cts_gate_cluster_diameter 30

# Hold repair aims this far past zero at FF, in ps. It took about 400 s on 6 threads.
set hold_margin 10
set hold_repair 1
set setup_margin 0
# Run 19's worst path crossed the reorder buffer macro on one 210 um net of the queue table's hit
# tree (115 um apart, 99 ps of wire, 297 ps of slew at its load). The resizer's own limit of
# 151 um left it without a repeater, so design repair after the tree and on routed wires splits
# nets at 80 um.
set repair_max_wire_length 80
# Setup repair works on the worst 5% of the failing endpoints only, which took about 230 s.
set setup_repair_tns_percent 5
set setup_repair_passes 20

# Scan clock trunks that bring the memory and ring domains to the core's mean arrival in SHIFT
set balance_trunk_buffer BUFx12f_ASAP7_75t_SL
set balance_trunk_step 40 ;# um of trunk per stage in the first build
set balance_unit_delay 15 ;# ps per stage assumed until two builds give the slope
set balance_tolerance 10 ;# ps from the core mean at SS
set balance_rounds 6
set balance_max_stages 40
set balance_slew_margin 10 ;# percent, for the test enable nets repaired in the tree stage

# ROUTE

set global_route_adjustment 0.25
# Setup read about 100 ps worse on global-route parasitics than after the tree in run 13, so the
# worst endpoints are repaired again here.
set global_route_repair_passes 20
set detailed_route_iterations 64

# ECO

# The routed block is repaired at its extracted parasitics. Setup repair works on the worst 5% of
# the failing endpoints, as after the tree.
# Run 15 had 375 failing endpoints after the swaps, so the routed repair takes the worst 20%.
set eco_setup_margin 0
set eco_setup_tns_percent 20
set eco_setup_passes 20
set eco_hold_margin 5 ;# ps past zero at FF
# SHIFT hold: delay buffers ahead of each listed pin, at an assumed 10 ps each at FF (a BUFx2 of
# the L flavor read 12.5 ps on run 15's scan_out[15] path).
set eco_shift_buffer BUFx2_ASAP7_75t_L
set eco_shift_buffer_delay 10
set eco_route_attempts 4
set eco_route_rip_all 1
set eco_slvt_share_max 0.32
# The threshold-voltage ECO on the routed block takes the worst paths of every failing endpoint.
set eco_swap_rounds 4
set eco_swap_paths 5000

# ECO2

# The second routed ECO round works on the first one's extracted block, whose parasitics the
# repair then reads for every net that it does not change. The first round's repair reached
# -42.7 ps on global-route parasitics for its changed nets, and the extracted block read -80.1
# (run 17), so this round repairs every failing endpoint to a margin of 10 ps.
# Clock gate skew: enables that miss setup get their gate's clock delayed (flow/eco.tcl, CLOCK
# GATE SKEW) toward 10 ps past zero, by at most 70 ps at SS, leaving 60 ps of setup slack on the
# paths that the gate's registers launch. BUFx2 of the R flavor, each measured after it goes in;
# the first read 29 to 34 ps at SS ahead of a gate's clock pin in the trial of this round, so an
# enable that needs under half of that is left to the repair.
# Slew: repair_design left run 17's 35 pins over the limit as they were, so each driver of such
# a net goes to its next larger size, for up to three rounds, and the sinks of a net that still
# misses are split into groups of at most 16 within 10 um of a pin over the limit, each behind a
# BUFx6f of its own.
# Slew: run 23's full reroute of this round left two nets at 332.2 and 327.3 ps of slew at FF
# (limit 320), with 103 and 81 sinks behind SLVT drivers with about 10 ps at their outputs, so
# the slew is the wire's, which no later flavor swap reaches. The round read slews with SS and FF
# in one session, which reads FF low (290.9 ps on a pin that FF alone and sign-off read at
# 332.2 ps), so its 10% margin did not hold. The round's test enable slew repair therefore runs
# in a session of FF alone (step slew), and its upsizing and splitting work to the limit less
# 10%, as repair_design does. A fanout bound of 64 for that repair (trial on run 23's block)
# made repair_design put BUFx2 and BUFx3 cells ahead of clock gates' SE pins, which the reroute
# left at up to 377 ps at FF, so there is no bound.
# Slew: run 25's full reroute of this round moved FF slew on nets of many sinks more than the 10%
# margin: at FF alone, of the 92 nets of 32 sinks or more whose worst pin after the reroute read
# over 200 ps before the round (same net and sinks), the median moved by a factor of 0.97 and the
# largest by 1.28 (a net of 103 AND and NAND inputs within 20 x 13 um, 280.9 to 328.7 ps, its
# driver at 11 ps: the slew is the wire's); the 11 nets under 32 sinks moved by 1.09 at most. So
# the pins of nets of 32 sinks or more are repaired to the limit less 25% (240 ps; 307 ps after
# a move of 1.28), the others to the limit less 10% as before.
# Hold: run 18 repaired hold to 5 ps past zero at FF and its sign-off read -0.8 ps on 3 response
# registers and -0.4 ps on 2 scan inputs after the full reroute, so the reroute moved them by up to
# 5.8 ps; this round repairs hold, and lists SHIFT's hold, to 10 ps.
set eco2_settings {
    setup_margin 10
    hold_margin 10
    setup_tns_percent 100
    setup_passes 20
    gate_skew 1
    gate_skew_target 10
    gate_skew_max 70
    gate_skew_room 60
    gate_skew_cell BUFx2_ASAP7_75t_R
    gate_skew_step 31
    gate_skew_buffers_max 3
    slew_upsize_rounds 3
    slew_split_cell BUFx6f_ASAP7_75t_R
    slew_split_radius 10
    slew_split_fanout 16
    slew_session 1
    slew_limit 320
    slew_target_margin 10
    slew_wide_fanout 32
    slew_wide_margin 25
}

# TOUCH

# A third routed round on the final ECO's block (flow/eco.tcl, REPEATERS): repeaters on the
# long wires of the paths under the margin at SS, then detailed routing of the changed nets
# alone, so that every other net keeps the wires on which the final ECO judged the block. A
# BUFx12f of SLVT drives the far half of the wire. A wire's delay grows with the square of its
# length, so a repeater halves it and adds its own delay (about 20 ps): it gains only on wires
# of over 40 ps. Run 46's final block had three such wires on its paths under 5 ps, among them
# the one of the failing paths (62.5 ps over 96.6 um, from a BUFx12f of SLVT).
set eco_touch_settings {
    repeater_margin 0
    repeater_wire_delay 40
    repeater_min_distance 30
    repeater_cell BUFx12f_ASAP7_75t_SL
    route_rip_all 0
    fresh_global_route 1
}

# ECO3

# The final ECO (flow/eco_final.tcl) on the second round's swapped block, by flavor swaps alone.
# Run 21's full reroute in that round raised two test enable pins from under the round's 10% slew
# margin to 0.3228 ns at FF (limit 0.32 ns). Pins over the limit less this margin get their
# net's driver swapped to SLVT (3.5 ps less on that pin in sign-off's FF timing of run 21's block).
# No wire changes after this stage, so a small margin serves.
set eco_final_slew_limit 320 ;# ps, the kit's max_transition, which sign-off checks
set eco_final_slew_margin 3 ;# percent
# Useful skew by flavor: run 21's 33 failing endpoints were captured up to 31 ps ahead of their
# launch after the common-path credit, on all-SLVT data paths. Swaps toward the target worst
# setup slack at SS; hold at FF may not fall under the floor (nor under its value if lower),
# and clock pins stay under the bound at TT (the limit is 60 ps; run 21's worst, off the tree,
# read 59.0 ps). SHIFT's hold at FF may not fall under its floor: swaps on such paths go back.
set eco_final_skew_target 5 ;# ps
set eco_final_skew_launch 1 ;# launch registers of failing paths to SLVT too
set eco_final_skew_passes 6
set eco_final_skew_endpoints 500
# The hold floor was 5 ps while the step read FF in a session with SS and TT (run 23: 2.3 ps
# there against 5.1 ps with FF alone). Sessions of one corner read run 23's final block as its
# sign-off did (hold 6.4 ps at FF, 9.5 at TT; setup 173.1 at FF, 116.6 at TT, -1.3 at SS), and
# no wire changes after this step, so the floor is the SHIFT step's 2 ps, at FF and at TT.
set eco_final_skew_hold_floor 2 ;# ps at FF and TT
set eco_final_skew_clock_slew_max 50 ;# ps at TT
set eco_final_tree_insertion_max 350 ;# ps, check-physical's limits on the core tree
set eco_final_tree_skew_max 80 ;# ps
# The tree balance brings the earliest sinks to within the skew limit less this margin
set eco_final_tree_balance_margin 2 ;# ps
set eco_final_tree_balance_rounds 4
set eco_final_shift_hold_floor 2 ;# ps at FF

# FINISH

# The filler placer fills each threshold-voltage implant with its own flavor (DPL-0050 otherwise).
set fill_cells {}
foreach vt {L R SL} {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$vt
    }
}
set gds_allow_empty {fake.*}
