// Round-robin select: the first request after the last one taken, else the lowest.
module dqp_round_robin #(
    parameter int  WIDTH = 16,
    localparam int BITS  = $clog2(WIDTH)
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] request,
    input  logic             take,               // the select of this cycle is served
    output logic             found,
    output logic [BITS-1:0]  index
);

    logic [WIDTH-1:0] after_last;                // requests that follow the last one taken
    logic             upper_found;
    logic [BITS-1:0]  upper_index;
    logic [BITS-1:0]  lowest_index;

    // SEARCH
    // Both searches run side by side, so a wrap costs no cycle.
    dqp_find_first #(.WIDTH(WIDTH)) u_upper (
        .request (request & after_last),
        .found   (upper_found),
        .index   (upper_index)
    );

    dqp_find_first #(.WIDTH(WIDTH)) u_lowest (
        .request (request),
        .found   (found),
        .index   (lowest_index)
    );

    assign index = upper_found ? upper_index : lowest_index;

    // POSITION
    always_ff @(posedge clk) begin
        if (rst) begin
            after_last <= '1;
        end else if (take) begin
            for (int i = 0; i < WIDTH; i++) begin
                after_last[i] <= (i > int'(index));
            end
        end
    end

endmodule
