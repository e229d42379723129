// Both line caches start from one reset, and every input is free after it.
module line_cache_check (
    input clk,
    input rst
);
    // Three cycles flush the unreset side read stages, whose power-up values reach side_owner and
    // side_data. The specified minimum reset is far longer.
    localparam RESET_CYCLES = 3;

    wire trigger;
    reg [1:0] cycle = 2'd0;

    // Miter inputs left open here are made free in every cycle by setundef.
    miter u_miter (
        .in_clk  (clk),
        .in_rst  (rst),
        .trigger (trigger)
    );

    always @(posedge clk) begin
        if (cycle != RESET_CYCLES)
            cycle <= cycle + 2'd1;
    end

    always @* begin
        if (cycle != RESET_CYCLES)
            assume (rst);
        else
            assert (!trigger);
    end
endmodule
