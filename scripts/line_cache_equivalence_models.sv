// SRAM wrappers as black boxes, so that the check reads their pins and drives their read data.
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

(* blackbox *)
module dqp_sram_256x64 (
    input  logic        clk,
    input  logic        chip_enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);
endmodule

// The gated registers load on every edge here, and the check compares the gate's enable pins
// instead. Equal enables and equal register inputs in every cycle give equal gated registers.
module dqp_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);
    assign gated_clk = clk;
endmodule
