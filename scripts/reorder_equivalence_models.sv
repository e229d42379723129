// SRAM wrapper as a black box, so that the check reads its pins and drives its read data.
(* blackbox *)
module dqp_sram_256x128 (
    input  logic         clk,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);
endmodule

// The gated registers must hold while the gate is closed, because the retire_queue register
// reads r1_queue as held. The check turns this latch and gate into a clock enable on clk.
module dqp_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);
    logic open;

    always_latch begin
        if (!clk)
            open = enable | test_enable;
    end

    assign gated_clk = clk & open;
endmodule
