// Zero-delay models of the kit's flops, latches and clock gates for netlist simulation.

// Every storage element updates by a nonblocking assignment, so a flop behind a clock gate or a
// buffered branch still samples the value from before the edge. The kit's UDP models update in
// the active region and race the gated clock in a zero-delay netlist. CELLS_RANDOM_INIT starts every
// element from a random value instead of X.
`ifdef CELLS_RANDOM_INIT
`define SEQUENTIAL_INIT(name) initial name = $random;
`else
`define SEQUENTIAL_INIT(name)
`endif

// RISING-EDGE FLOPS
`define FLOP_QN_RISE(cell) \
module cell (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    `SEQUENTIAL_INIT(QN) \
    always @(posedge CLK) QN <= ~D; \
endmodule

`FLOP_QN_RISE(DFFHQNx1_ASAP7_75t_R)
`FLOP_QN_RISE(DFFHQNx2_ASAP7_75t_R)
`FLOP_QN_RISE(DFFHQNx3_ASAP7_75t_R)

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;
    `SEQUENTIAL_INIT(Q)
    always @(posedge CLK) Q <= D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;
    `SEQUENTIAL_INIT(QN)
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!RESETN) QN <= 1'b1;
        else if (!SETN) QN <= 1'b0;
        else QN <= ~D;
endmodule

// FALLING-EDGE FLOPS
`define FLOP_QN_FALL(cell) \
module cell (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    `SEQUENTIAL_INIT(QN) \
    always @(negedge CLK) QN <= ~D; \
endmodule

`FLOP_QN_FALL(DFFLQNx1_ASAP7_75t_R)
`FLOP_QN_FALL(DFFLQNx2_ASAP7_75t_R)
`FLOP_QN_FALL(DFFLQNx3_ASAP7_75t_R)

module DFFLQx4_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;
    `SEQUENTIAL_INIT(Q)
    always @(negedge CLK) Q <= D;
endmodule

// SCAN FLOPS
`define SCAN_FLOP(cell, edge_kind) \
module cell (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    `SEQUENTIAL_INIT(QN) \
    always @(edge_kind CLK) QN <= ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// LATCHES
`define LATCH(cell, open_level) \
module cell (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    `SEQUENTIAL_INIT(Q) \
    always @(CLK or D) if (CLK === open_level) Q <= D; \
endmodule

`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// CLOCK GATES
// The enable latch is open while CLK is low and closes on the rising edge, before any flop that
// the edge clocks can change the enable.
`define CLOCK_GATE(cell) \
module cell (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable_latched; \
    `SEQUENTIAL_INIT(enable_latched) \
    always @(CLK or ENA or SE) if (CLK === 1'b0) enable_latched <= ENA | SE; \
    and (GCLK, CLK, enable_latched); \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
