// Lowest set bit of a request vector, found by a balanced binary tree.
module dqp_find_first #(
    parameter int WIDTH = 256
) (
    input  logic [WIDTH-1:0]         request,
    output logic                     found,
    output logic [$clog2(WIDTH)-1:0] index
);

    localparam int LEVELS = $clog2(WIDTH);
    localparam int LEAVES = 1 << LEVELS;

    // Node n of level l covers requests n * 2^l to (n + 1) * 2^l - 1. It passes on its left
    // child when that has a request, else its right child with index bit l - 1 set.
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
        logic [(LEAVES >> l)-1:0] node_found;
        logic [LEVELS-1:0]        node_index [LEAVES >> l];

        if (l == 0) begin : g_leaf
            for (genvar n = 0; n < LEAVES; n++) begin : g_node
                if (n < WIDTH) begin : g_used
                    assign node_found[n] = request[n];
                end else begin : g_pad
                    assign node_found[n] = 1'b0;
                end
                assign node_index[n] = '0;
            end
        end else begin : g_tree
            for (genvar n = 0; n < (LEAVES >> l); n++) begin : g_node
                logic              left_found;
                logic              right_found;
                logic [LEVELS-1:0] left_index;
                logic [LEVELS-1:0] right_index;

                assign left_found  = g_level[l-1].node_found[2*n];
                assign right_found = g_level[l-1].node_found[2*n+1];
                assign left_index  = g_level[l-1].node_index[2*n];

                always_comb begin
                    right_index = g_level[l-1].node_index[2*n+1];
                    right_index[l-1] = 1'b1;
                end

                assign node_found[n] = left_found | right_found;
                assign node_index[n] = left_found ? left_index : right_index;
            end
        end
    end

    assign found = g_level[LEVELS].node_found[0];
    assign index = g_level[LEVELS].node_index[0];

endmodule
