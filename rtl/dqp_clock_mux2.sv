// Test multiplexer that hands a clock over to scan_clk in scan mode.
module dqp_clock_mux2 (
    input  logic clock_in,
    input  logic scan_clock,
    input  logic scan_mode,
    output logic clock_out
);

    logic scan_mode_n;

    // Kit cells, so that synthesis keeps the mux as one gate level
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    AO22x2_ASAP7_75t_R u_gate (
        .A1 (clock_in),
        .A2 (scan_mode_n),
        .B1 (scan_clock),
        .B2 (scan_mode),
        .Y  (clock_out)
    );

endmodule
