// One-hot decode of an 8-bit index, as the AND of two 16-line predecodes.
module dqp_decoder (
    input  logic         valid,
    input  logic [7:0]   index,
    output logic [255:0] onehot
);

    logic [15:0] high;
    logic [15:0] low;

    assign high = {16{valid}} & (16'd1 << index[7:4]);
    assign low  = 16'd1 << index[3:0];

    for (genvar i = 0; i < 256; i++) begin : g_line
        assign onehot[i] = high[i/16] && low[i%16];
    end

endmodule
