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

    logic [7:0]   last_pick;                     // round-robin position
    logic         search_all;
    logic [255:0] pick_mask;
    logic [15:0]  above_high;
    logic [15:0]  equal_high;
    logic [15:0]  above_low;
    logic [255:0] upper_half;
    logic [255:0] candidates;
    logic [255:0] upper_candidates;
    logic         upper_found;
    logic [7:0]   upper_index;
    logic         pick_leaves;

    assign bind_fire   = pick_valid && free_found;
    assign pick_leaves = !pick_valid || bind_fire;

    // SEARCH
    // The held pick stays eligible until its bind lands, so it is masked out of the search.
    dqp_decoder u_pick_mask (
        .valid  (pick_valid),
        .index  (pick_queue),
        .onehot (pick_mask)
    );

    // Queues above the last pick, from a 16 by 16 split of its number. Holding the pick
    // itself rather than the pick plus one keeps an adder out of the search loop.
    for (genvar j = 0; j < 16; j++) begin : g_pointer
        assign above_high[j] = (4'(j) > last_pick[7:4]);
        assign equal_high[j] = (4'(j) == last_pick[7:4]);
        assign above_low[j]  = (4'(j) > last_pick[3:0]);
    end

    for (genvar i = 0; i < 256; i++) begin : g_upper
        assign upper_half[i] = search_all || above_high[i/16] || (equal_high[i/16] && above_low[i%16]);
    end

    assign candidates       = eligible & ~pick_mask;
    assign upper_candidates = candidates & upper_half;

    dqp_find_first #(.WIDTH(256)) u_upper (
        .request (upper_candidates),
        .found   (upper_found),
        .index   (upper_index)
    );

    // PICK REGISTER
    // A search that finds nothing above the last pick searches from queue 0 next, so a
    // single find-first serves the round robin at the cost of one cycle on each wrap.
    always_ff @(posedge clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
            pick_queue <= '0;
            last_pick  <= '0;
            search_all <= 1'b1;
        end else if (pick_leaves) begin
            pick_valid <= upper_found;
            if (upper_found) begin
                pick_queue <= upper_index;
                last_pick  <= upper_index;
                search_all <= (upper_index == 8'd255);
            end else begin
                search_all <= 1'b1;
            end
        end
    end

endmodule
