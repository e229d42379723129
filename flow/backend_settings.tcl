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

set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_macro_buffer BUFx12f_ASAP7_75t_SL
set cts_macro_reach 40 ;# um from a macro clock pin to its leaf, beyond which it gets two buffers
set cts_cluster_size 16
set cts_cluster_diameter 40
set cts_clock_wire_layer M5
set cts_gate_leaf_limit 16 ;# registers on one gate or clone
set cts_gate_cluster_size 16
set cts_gate_cluster_diameter 40

# Hold repair aims this far past zero at FF, in ps. It took about 400 s on 6 threads.
set hold_margin 10
set hold_repair 1
set setup_margin 0
# Setup repair works on the worst 5% of the failing endpoints only, which took about 230 s.
set setup_repair_tns_percent 5
set setup_repair_passes 20

# ROUTE

set global_route_adjustment 0.25
set global_route_repair_passes 0
set detailed_route_iterations 64

# FINISH

# The filler placer fills each threshold-voltage implant with its own flavor (DPL-0050 otherwise).
set fill_cells {}
foreach vt {L R SL} {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$vt
    }
}
set gds_allow_empty {fake.*}
