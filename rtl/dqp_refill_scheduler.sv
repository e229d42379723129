// Refill scheduler: picks queues that need words, round robin over 256, and binds them to free walkers.
module dqp_refill_scheduler (
    input  logic         clk,
    input  logic         rst,
    input  logic [255:0] eligible,
    input  logic         free_found,
    output logic         pick_valid,
    output logic [7:0]   pick_queue,
    output logic         bind_fire
);

    logic [7:0]   round_pointer;
    logic [255:0] candidates;
    logic [255:0] upper_candidates;
    logic         upper_found;
    logic [7:0]   upper_index;
    logic         any_found;
    logic [7:0]   any_index;
    logic         pick_leaves;

    assign bind_fire   = pick_valid && free_found;
    assign pick_leaves = !pick_valid || bind_fire;

    // SEARCH
    // The held pick stays eligible until its bind lands, so it is masked out of the search.
    always_comb begin
        for (int i = 0; i < 256; i++) begin
            candidates[i]       = eligible[i] && !(pick_valid && pick_queue == 8'(i));
            upper_candidates[i] = candidates[i] && (8'(i) >= round_pointer);
        end
    end

    dqp_find_first #(.WIDTH(256)) u_upper (
        .request (upper_candidates),
        .found   (upper_found),
        .index   (upper_index)
    );

    dqp_find_first #(.WIDTH(256)) u_any (
        .request (candidates),
        .found   (any_found),
        .index   (any_index)
    );

    // PICK REGISTER
    always_ff @(posedge clk) begin
        if (rst) begin
            pick_valid    <= 1'b0;
            pick_queue    <= '0;
            round_pointer <= '0;
        end else if (pick_leaves) begin
            pick_valid <= any_found;
            if (upper_found) begin
                pick_queue    <= upper_index;
                round_pointer <= upper_index + 8'd1;
            end else if (any_found) begin
                pick_queue    <= any_index;
                round_pointer <= any_index + 8'd1;
            end
        end
    end

endmodule
