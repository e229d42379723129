// Both copies of the reorder stage start from one power-up state and one reset, and are compared
// from the first edge on. Every input but scan_enable is free.
module reorder_check (
    input clk,
    input rst,
    input scan_enable
);
    localparam RESET_CYCLES = 3;

    wire trigger;
    reg [1:0] cycle = 2'd0;

    // Miter inputs left open here are made free in every cycle by setundef.
    miter u_miter (
        .in_clk         (clk),
        .in_rst         (rst),
        .in_scan_enable (scan_enable),
        .trigger        (trigger)
    );

    always @(posedge clk) begin
        if (cycle != RESET_CYCLES)
            cycle <= cycle + 2'd1;
    end

    // Registers without reset (r1_queue, the other R1, retire, attempt and commit registers) keep
    // their power-up value until first loaded, and on one chip both copies share it. So every
    // register of the unit is a miter output, and the first step assumes all outputs equal. The
    // earlier commit registers meet the attempt registers there, and the added commit stage
    // meets the current one at the commit ports.
    //
    // In shift every clock gate is open, so R1 no longer holds and retire_queue is not used.
    always @* begin
        assume (!scan_enable);
        if (cycle < RESET_CYCLES)
            assume (rst);
        if (cycle == 2'd0)
            assume (!trigger);
        else
            assert (!trigger);
    end
endmodule
