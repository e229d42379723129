// Glitch-free core clock multiplexer between core_fast and core_slow with scan_clk folded into its output gate.
module dqp_clock_switch (
    input  logic core_fast,
    input  logic core_slow,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic scan_enable,
    input  logic core_rst_n,     // raw pin
    input  logic ring_rst_n,     // raw pin
    input  logic select,         // requested select from the ring domain, 1 = SLOW
    output logic core_clock,
    output logic fast_active,    // fast leg enable flop
    output logic slow_active,    // slow leg enable flop
    input  logic scan_in,
    output logic scan_out
);

    logic scan_mode_n;
    logic fast_leg_clock;
    logic slow_leg_clock;
    logic fast_enable_gated;
    logic slow_enable_gated;

    // LEG TEST MUXES
    dqp_clock_mux2 u_fast_leg_mux (
        .clock_in   (core_fast),
        .scan_clock (scan_clk),
        .scan_mode  (scan_mode),
        .clock_out  (fast_leg_clock)
    );

    dqp_clock_mux2 u_slow_leg_mux (
        .clock_in   (core_slow),
        .scan_clock (scan_clk),
        .scan_mode  (scan_mode),
        .clock_out  (slow_leg_clock)
    );

    // FAST LEG
    // Every leg flop is a falling-edge scan flop with only QN. Synchronizer stages come in pairs, so
    // the second QN carries the true value; the enable flop takes its D inverted for the same reason.
    logic fast_core_reset_stage0_n;
    logic fast_core_rst_n_seen;
    logic fast_ring_reset_stage0_n;
    logic fast_ring_rst_n_seen;
    logic fast_select_stage0_n;
    logic fast_select_seen;
    logic fast_peer_stage0_n;
    logic fast_peer_seen;
    logic fast_reset_both;
    logic fast_enable_next;

    SDFLx1_ASAP7_75t_R u_fast_core_reset_sync0 (
        .CLK (fast_leg_clock),
        .D   (core_rst_n),
        .SE  (scan_enable),
        .SI  (scan_in),
        .QN  (fast_core_reset_stage0_n)
    );

    SDFLx1_ASAP7_75t_R u_fast_core_reset_sync1 (
        .CLK (fast_leg_clock),
        .D   (fast_core_reset_stage0_n),
        .SE  (scan_enable),
        .SI  (fast_core_reset_stage0_n),
        .QN  (fast_core_rst_n_seen)
    );

    SDFLx1_ASAP7_75t_R u_fast_ring_reset_sync0 (
        .CLK (fast_leg_clock),
        .D   (ring_rst_n),
        .SE  (scan_enable),
        .SI  (fast_core_rst_n_seen),
        .QN  (fast_ring_reset_stage0_n)
    );

    SDFLx1_ASAP7_75t_R u_fast_ring_reset_sync1 (
        .CLK (fast_leg_clock),
        .D   (fast_ring_reset_stage0_n),
        .SE  (scan_enable),
        .SI  (fast_ring_reset_stage0_n),
        .QN  (fast_ring_rst_n_seen)
    );

    SDFLx1_ASAP7_75t_R u_fast_select_sync0 (
        .CLK (fast_leg_clock),
        .D   (select),
        .SE  (scan_enable),
        .SI  (fast_ring_rst_n_seen),
        .QN  (fast_select_stage0_n)
    );

    SDFLx1_ASAP7_75t_R u_fast_select_sync1 (
        .CLK (fast_leg_clock),
        .D   (fast_select_stage0_n),
        .SE  (scan_enable),
        .SI  (fast_select_stage0_n),
        .QN  (fast_select_seen)
    );

    SDFLx1_ASAP7_75t_R u_fast_peer_sync0 (
        .CLK (fast_leg_clock),
        .D   (slow_active),
        .SE  (scan_enable),
        .SI  (fast_select_seen),
        .QN  (fast_peer_stage0_n)
    );

    SDFLx1_ASAP7_75t_R u_fast_peer_sync1 (
        .CLK (fast_leg_clock),
        .D   (fast_peer_stage0_n),
        .SE  (scan_enable),
        .SI  (fast_peer_stage0_n),
        .QN  (fast_peer_seen)
    );

    // Both resets together force FAST, but the leg still waits for the slow enable to drop
    assign fast_reset_both = ~fast_core_rst_n_seen & ~fast_ring_rst_n_seen;
    assign fast_enable_next = ~fast_peer_seen & (fast_reset_both | ~fast_select_seen);

    SDFLx1_ASAP7_75t_R u_fast_enable_flop (
        .CLK (fast_leg_clock),
        .D   (~fast_enable_next),
        .SE  (scan_enable),
        .SI  (fast_peer_seen),
        .QN  (fast_active)
    );

    // SLOW LEG
    logic slow_core_reset_stage0_n;
    logic slow_core_rst_n_seen;
    logic slow_ring_reset_stage0_n;
    logic slow_ring_rst_n_seen;
    logic slow_select_stage0_n;
    logic slow_select_seen;
    logic slow_peer_stage0_n;
    logic slow_peer_seen;
    logic slow_reset_both;
    logic slow_enable_next;

    SDFLx1_ASAP7_75t_R u_slow_core_reset_sync0 (
        .CLK (slow_leg_clock),
        .D   (core_rst_n),
        .SE  (scan_enable),
        .SI  (fast_active),
        .QN  (slow_core_reset_stage0_n)
    );

    SDFLx1_ASAP7_75t_R u_slow_core_reset_sync1 (
        .CLK (slow_leg_clock),
        .D   (slow_core_reset_stage0_n),
        .SE  (scan_enable),
        .SI  (slow_core_reset_stage0_n),
        .QN  (slow_core_rst_n_seen)
    );

    SDFLx1_ASAP7_75t_R u_slow_ring_reset_sync0 (
        .CLK (slow_leg_clock),
        .D   (ring_rst_n),
        .SE  (scan_enable),
        .SI  (slow_core_rst_n_seen),
        .QN  (slow_ring_reset_stage0_n)
    );

    SDFLx1_ASAP7_75t_R u_slow_ring_reset_sync1 (
        .CLK (slow_leg_clock),
        .D   (slow_ring_reset_stage0_n),
        .SE  (scan_enable),
        .SI  (slow_ring_reset_stage0_n),
        .QN  (slow_ring_rst_n_seen)
    );

    SDFLx1_ASAP7_75t_R u_slow_select_sync0 (
        .CLK (slow_leg_clock),
        .D   (select),
        .SE  (scan_enable),
        .SI  (slow_ring_rst_n_seen),
        .QN  (slow_select_stage0_n)
    );

    SDFLx1_ASAP7_75t_R u_slow_select_sync1 (
        .CLK (slow_leg_clock),
        .D   (slow_select_stage0_n),
        .SE  (scan_enable),
        .SI  (slow_select_stage0_n),
        .QN  (slow_select_seen)
    );

    SDFLx1_ASAP7_75t_R u_slow_peer_sync0 (
        .CLK (slow_leg_clock),
        .D   (fast_active),
        .SE  (scan_enable),
        .SI  (slow_select_seen),
        .QN  (slow_peer_stage0_n)
    );

    SDFLx1_ASAP7_75t_R u_slow_peer_sync1 (
        .CLK (slow_leg_clock),
        .D   (slow_peer_stage0_n),
        .SE  (scan_enable),
        .SI  (slow_peer_stage0_n),
        .QN  (slow_peer_seen)
    );

    assign slow_reset_both = ~slow_core_rst_n_seen & ~slow_ring_rst_n_seen;
    assign slow_enable_next = ~slow_reset_both & slow_select_seen & ~slow_peer_seen;

    SDFLx1_ASAP7_75t_R u_slow_enable_flop (
        .CLK (slow_leg_clock),
        .D   (~slow_enable_next),
        .SE  (scan_enable),
        .SI  (slow_peer_seen),
        .QN  (slow_active)
    );

    // The chain holds an even number of inverting flops, so scan_out repeats scan_in
    assign scan_out = slow_active;

    // OUTPUT GATE
    // In scan mode both enables are forced low here, so only scan_clk reaches the tree
    INVx1_ASAP7_75t_R u_scan_mode_inverter (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    AND2x2_ASAP7_75t_R u_fast_enable_gate (
        .A (fast_active),
        .B (scan_mode_n),
        .Y (fast_enable_gated)
    );

    AND2x2_ASAP7_75t_R u_slow_enable_gate (
        .A (slow_active),
        .B (scan_mode_n),
        .Y (slow_enable_gated)
    );

    AO222x2_ASAP7_75t_R u_output_gate (
        .A1 (core_fast),
        .A2 (fast_enable_gated),
        .B1 (core_slow),
        .B2 (slow_enable_gated),
        .C1 (scan_clk),
        .C2 (scan_mode),
        .Y  (core_clock)
    );

endmodule
