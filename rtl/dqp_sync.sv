// Multi-stage flop synchronizer, one chain per bit.
module dqp_sync #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 2
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    // Stage 0 is the only flop that samples the foreign signal
    for (genvar stage = 0; stage < STAGES; stage++) begin : sync_stage
        logic [WIDTH-1:0] q;
        logic [WIDTH-1:0] d;

        if (stage == 0) begin : first
            assign d = data_in;
        end else begin : later
            assign d = sync_stage[stage-1].q;
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                q <= '0;
            end else begin
                q <= d;
            end
        end
    end

    assign data_out = sync_stage[STAGES-1].q;

endmodule
