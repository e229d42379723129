// Read of one of 256 records through a registered two-group predecode of the queue number.
module dqp_select_read #(
    parameter int WIDTH = 1
) (
    input  logic [15:0]             high,
    input  logic [15:0]             low,
    input  logic [255:0][WIDTH-1:0] data,
    output logic [WIDTH-1:0]        value,
    output logic [WIDTH-1:0]        group_value [16]   // the value of each group of 16, unselected
);

    // AND-OR within each group of 16, then across the groups
    for (genvar j = 0; j < 16; j++) begin : g_group
        always_comb begin
            group_value[j] = '0;
            for (int n = 0; n < 16; n++) begin
                group_value[j] |= {WIDTH{low[n]}} & data[16*j+n];
            end
        end
    end

    always_comb begin
        value = '0;
        for (int j = 0; j < 16; j++) begin
            value |= {WIDTH{high[j]}} & group_value[j];
        end
    end

endmodule
