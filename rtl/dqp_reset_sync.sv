// Reset synchronizer that asserts and releases an active-high reset on clk.
module dqp_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_out
);

    logic [1:0] reset_stage;

    // No asynchronous set exists on the kit's scan flops, so assertion also waits for clk
    always_ff @(posedge clk) begin
        reset_stage[0] <= ~rst_n_in;
        reset_stage[1] <= reset_stage[0];
    end

    assign rst_out = reset_stage[1];

endmodule
