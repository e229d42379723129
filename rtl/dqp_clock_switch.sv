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

    // SCAN ENTRY
    // The chain enters on a rising edge of scan_clk, so scan_in keeps a whole cycle for its port
    // budget. The stage is an SDFL on the inverted leg clock to stay out of the layout's stitching,
    // and its D is tied low so that scan_in still reaches only a scan input in functional modes.
    logic fast_leg_clock_n;
    logic scan_entry;

    INVx1_ASAP7_75t_R u_scan_entry_clock_inverter (
        .A (fast_leg_clock),
        .Y (fast_leg_clock_n)
    );

    SDFLx1_ASAP7_75t_R u_scan_entry_flop (
        .CLK (fast_leg_clock_n),
        .D   (1'b0),
        .SE  (scan_enable),
        .SI  (scan_in),
        .QN  (scan_entry)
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
        .SI  (scan_entry),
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

    // FORCED START
    // Both resets can meet a switch just after the slow enable rose, while the peer synchronizer
    // still reads it low. The forced start waits until the peer has read low on FAST_START_EDGES
    // edges in a row after both resets were seen. Nine edges (8.0 ns) cover the slow leg's reset
    // synchronizer and enable flop with one edge lost to metastability (5.3 ns) and the peer
    // synchronizer (1.8 ns). A shift register is used rather than a counter, so that unknown
    // start values flush out under reset.
    localparam int FAST_START_EDGES = 9;

    logic                        fast_settle_step;
    logic [FAST_START_EDGES-1:0] fast_settle;        // stage k set: k + 1 edges with the peer low
    logic [FAST_START_EDGES-1:0] fast_settle_next;
    logic [FAST_START_EDGES:0]   fast_settle_scan;
    logic                        fast_forced_start;

    assign fast_reset_both = ~fast_core_rst_n_seen & ~fast_ring_rst_n_seen;
    assign fast_settle_step = fast_reset_both & ~fast_peer_seen;
    assign fast_settle_next = {fast_settle[FAST_START_EDGES-2:0], 1'b1} & {FAST_START_EDGES{fast_settle_step}};
    assign fast_settle_scan = {fast_settle, fast_peer_seen};

    for (genvar stage = 0; stage < FAST_START_EDGES; stage++) begin : g_fast_settle
        SDFLx1_ASAP7_75t_R u_flop (
            .CLK (fast_leg_clock),
            .D   (~fast_settle_next[stage]),
            .SE  (scan_enable),
            .SI  (fast_settle_scan[stage]),
            .QN  (fast_settle[stage])
        );
    end

    // A leg already running stays on through the reset, so the core tree keeps its clock
    assign fast_forced_start = fast_active | fast_settle[FAST_START_EDGES-1];
    assign fast_enable_next = ~fast_peer_seen & (fast_reset_both ? fast_forced_start : ~fast_select_seen);

    SDFLx1_ASAP7_75t_R u_fast_enable_flop (
        .CLK (fast_leg_clock),
        .D   (~fast_enable_next),
        .SE  (scan_enable),
        .SI  (fast_settle[FAST_START_EDGES-1]),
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

    // SCAN EXIT
    // A lock-up latch, open while the leg clock is high, moves scan_out to the rising edge of
    // scan_clk. The chain holds an even number of inverting flops, so scan_out repeats scan_in.
    DHLx1_ASAP7_75t_R u_scan_exit_latch (
        .CLK (slow_leg_clock),
        .D   (slow_active),
        .Q   (scan_out)
    );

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
