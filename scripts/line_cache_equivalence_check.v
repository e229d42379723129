// Both line caches start from one reset, and every input but the conflict is free after it.
module line_cache_check (
    input clk,
    input rst
);
    // Three cycles flush the unreset side read stages, whose power-up values reach side_owner and
    // side_data. The specified minimum reset is far longer.
    localparam RESET_CYCLES = 3;

    wire       trigger;
    wire [3:0] dequeue_use;
    wire       dequeue_conflict;
    wire       write_request;
    wire [1:0] write_bank;
    reg  [1:0] cycle = 2'd0;

    // Undriven miter inputs are made free in every cycle by setundef.
    miter u_miter (
        .in_clk              (clk),
        .in_rst              (rst),
        .in_dequeue_use      (dequeue_use),
        .in_dequeue_conflict (dequeue_conflict),
        .in_write_request    (write_request),
        .in_write_bank       (write_bank),
        .trigger             (trigger)
    );

    always @(posedge clk) begin
        if (cycle != RESET_CYCLES)
            cycle <= cycle + 2'd1;
    end

    // The queue table drives the conflict from the same dequeue bank and write request, and
    // check-conflict-fold proves this form on the queue table.
    always @* begin
        assume (dequeue_conflict == |(({4{write_request}} & (4'd1 << write_bank)) & dequeue_use));
        if (cycle != RESET_CYCLES)
            assume (rst);
        else
            assert (!trigger);
    end
endmodule
