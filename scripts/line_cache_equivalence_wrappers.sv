// REFERENCE SIDE
// The earlier line cache decided the commit in the cycle of the refusal, so its commit passes one
// more register here, reset like the current one. It has no conflict input.
module line_cache_gold (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_enable,
    input  logic [3:0]   dequeue_use,
    input  logic [7:0]   dequeue_queue,
    input  logic         dequeue_pointer_read,
    input  logic         dequeue_conflict,
    input  logic         write_request,
    input  logic [1:0]   write_bank,
    input  logic [7:0]   write_queue,
    input  logic [127:0] write_data,
    input  logic         write_commit,
    output logic         write_refused,
    output logic         write_committed,
    input  logic         read_a_request,
    input  logic [1:0]   read_a_bank,
    input  logic [7:0]   read_a_queue,
    output logic         read_a_granted,
    input  logic         read_b_request,
    input  logic [1:0]   read_b_bank,
    input  logic [7:0]   read_b_queue,
    input  logic [3:0]   read_b_owner,
    output logic         read_b_granted,
    output logic         side_valid_a,
    output logic         side_valid_b,
    output logic [3:0]   side_owner,
    output logic [127:0] side_data,
    input  logic         pointer_write_request,
    input  logic [7:0]   pointer_write_queue,
    input  logic [119:0] pointer_write_data,
    output logic         pointer_write_done,
    output logic [127:0] pair_data [2],
    output logic [119:0] pointer_data
);
    logic reference_committed;

    // Both sides hold their line cache as u_line_cache, which gives the exposed macro and clock
    // gate pins the same names.
    dqp_line_cache_reference u_line_cache (
        .*,
        .write_committed (reference_committed)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            write_committed <= 1'b0;
        end else begin
            write_committed <= reference_committed;
        end
    end
endmodule

// CURRENT SIDE
module line_cache_gate (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_enable,
    input  logic [3:0]   dequeue_use,
    input  logic [7:0]   dequeue_queue,
    input  logic         dequeue_pointer_read,
    input  logic         dequeue_conflict,
    input  logic         write_request,
    input  logic [1:0]   write_bank,
    input  logic [7:0]   write_queue,
    input  logic [127:0] write_data,
    input  logic         write_commit,
    output logic         write_refused,
    output logic         write_committed,
    input  logic         read_a_request,
    input  logic [1:0]   read_a_bank,
    input  logic [7:0]   read_a_queue,
    output logic         read_a_granted,
    input  logic         read_b_request,
    input  logic [1:0]   read_b_bank,
    input  logic [7:0]   read_b_queue,
    input  logic [3:0]   read_b_owner,
    output logic         read_b_granted,
    output logic         side_valid_a,
    output logic         side_valid_b,
    output logic [3:0]   side_owner,
    output logic [127:0] side_data,
    input  logic         pointer_write_request,
    input  logic [7:0]   pointer_write_queue,
    input  logic [119:0] pointer_write_data,
    output logic         pointer_write_done,
    output logic [127:0] pair_data [2],
    output logic [119:0] pointer_data
);
    dqp_line_cache u_line_cache (.*);
endmodule
