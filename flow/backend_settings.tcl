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

# First flops of data and reset synchronizers, which no chain may end on
set synchronizer_first_stage {(sync_stage\[0\]|reset_stage_reg\[0\])}

# CTS

# The switch cells are written at RVT and swapped for their SLVT twins of the same footprint.
set clock_vt_swaps {
    u_clock_switch.u_output_gate AO222x2_ASAP7_75t_SL
    u_mem_clock_mux.u_gate       AO22x2_ASAP7_75t_SL
    u_ring_clock_mux.u_gate      AO22x2_ASAP7_75t_SL
}
set clock_gate_cell ICGx1_ASAP7_75t_SL

set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_cluster_size 16
set cts_cluster_diameter 40
set cts_clock_wire_layer M5

# Hold repair aims this far past zero at FF, in ps. It is off for now: with 5,101 failing
# endpoints after the tree, mostly SRAM inputs, its first iteration had not ended after ten minutes.
set hold_margin 10
set hold_repair 0
set setup_margin 0
# Setup repair is off while the netlist misses FAST by about 1 ns after the tree: a pass over the
# worst 5% of the failing endpoints had not ended its first iteration after ten minutes.
set setup_repair_tns_percent 5
set setup_repair_passes 0

# ROUTE

set global_route_adjustment 0.25
set global_route_repair_passes 0
set detailed_route_iterations 64

# FINISH

set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set gds_allow_empty {fake.*}
