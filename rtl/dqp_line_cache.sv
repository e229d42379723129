// Line cache: four word banks, the pointer store and the arbitration of their single ports.
module dqp_line_cache (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_enable,

    // dequeue reads, decided in D1
    input  logic [3:0]   dequeue_use,            // one-hot bank of a hit, zero otherwise
    input  logic [7:0]   dequeue_queue,
    input  logic         dequeue_pointer_read,

    // retire writes
    input  logic         write_request,
    input  logic [1:0]   write_bank,
    input  logic [7:0]   write_queue,
    input  logic [127:0] write_data,             // registered by the retire stage
    input  logic         write_commit,           // the write completes a retire if it wins
    output logic         write_refused,          // the write of the last cycle met a dequeue
    output logic         write_committed,        // the retire of the last cycle won its bank

    // side reads: port a for link rewrites, port b for extension links
    input  logic         read_a_request,
    input  logic [1:0]   read_a_bank,
    input  logic [7:0]   read_a_queue,
    output logic         read_a_granted,         // the request of the last cycle was granted
    input  logic         read_b_request,
    input  logic [1:0]   read_b_bank,
    input  logic [7:0]   read_b_queue,
    input  logic [3:0]   read_b_owner,
    output logic         read_b_granted,         // the request of the last cycle was granted
    output logic         side_valid_a,
    output logic         side_valid_b,
    output logic [3:0]   side_owner,
    output logic [127:0] side_data,

    // extension writes
    input  logic         pointer_write_request,
    input  logic [7:0]   pointer_write_queue,
    input  logic [119:0] pointer_write_data,     // registered by the extension tracker
    output logic         pointer_write_done,     // the write of the last cycle was granted

    // D3 registers
    output logic [127:0] pair_data [2],
    output logic [119:0] pointer_data
);

    logic [7:0]   bank_address [4];
    logic [3:0]   write_target;
    logic [1:0]   pair_use;
    logic [3:0]   bank_enable;
    logic [3:0]   bank_write;
    logic [127:0] bank_read_data [4];

    logic         read_a_clear;
    logic         read_b_clear;
    logic [1:0]   read_a_pair;
    logic [1:0]   read_b_pair;
    logic [1:0]   pair_free;
    logic [1:0]   side_bank;
    logic         read_a_grant;
    logic         read_b_grant;

    logic [1:0]   pair_read;
    logic [1:0]   pair_select;

    logic [2:0]   side_a_stage;
    logic [2:0]   side_b_stage;
    logic [2:0]   side_pair_stage;
    logic [3:0]   side_owner_stage [3];

    logic [7:0]   pointer_address;
    logic         pointer_enable;
    logic         pointer_write;
    logic         pointer_read_stage;
    logic         pointer_clk;
    logic [63:0]  pointer_read_low;
    logic [63:0]  pointer_read_high;

    // ARBITRATION
    // A side read shares its pair's D3 register with the dequeue, so it avoids the whole pair.
    // The dequeue's bank arrives at the end of the queue table read. Every request is therefore
    // decoded from registers first, and each grant is a short AND-OR of the free pairs. A
    // refused write is only registered here, and the retire stage acts on it a cycle later.
    assign pair_use     = {dequeue_use[3] || dequeue_use[2], dequeue_use[1] || dequeue_use[0]};
    assign pair_free    = ~pair_use;
    assign write_target = {4{write_request}} & (4'd1 << write_bank);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_refused   <= 1'b0;
            write_committed <= 1'b0;
        end else begin
            write_refused   <= |(write_target & dequeue_use);
            write_committed <= write_commit && !(|(write_target & dequeue_use));
        end
    end

    assign read_a_clear = read_a_request && !(write_request && write_bank == read_a_bank);
    assign read_b_clear = read_b_request && !(write_request && write_bank == read_b_bank);
    assign read_a_pair  = {2{read_a_clear}} & (2'd1 << read_a_bank[1]);
    assign read_b_pair  = {2{read_b_clear}} & (2'd1 << read_b_bank[1]);

    // Port b yields to port a in its own pair, and to a grant of port a in the other pair.
    assign read_a_grant = |(read_a_pair & pair_free);
    assign read_b_grant = |(read_b_pair & pair_free & ~read_a_pair &
                            ~({read_a_pair[0], read_a_pair[1]} & {pair_free[0], pair_free[1]}));

    assign side_bank  = read_a_grant ? read_a_bank : read_b_bank;

    // BANK INPUT REGISTERS
    // A dequeue takes its bank ahead of the write, which therefore needs no grant here. An
    // idle bank ignores its address, so the address register loads in every cycle, and the
    // dequeue's bank only picks between its queue and the address chosen from registers.
    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic       read_a_here;
        logic       read_b_here;
        logic       side_here;
        logic [7:0] other_address;

        assign read_a_here = read_a_clear && read_a_bank == 2'(b);
        assign read_b_here = read_b_clear && read_b_bank == 2'(b) && !read_a_pair[b/2];
        assign side_here   = read_a_here || (read_b_here && !(read_a_pair[1-b/2] && pair_free[1-b/2]));

        always_ff @(posedge clk) begin
            if (rst) begin
                bank_enable[b] <= 1'b0;
                bank_write[b]  <= 1'b0;
            end else begin
                bank_enable[b] <= dequeue_use[b] || write_target[b] || (side_here && pair_free[b/2]);
                bank_write[b]  <= write_target[b] && !dequeue_use[b];
            end
        end

        assign other_address = write_target[b] ? write_queue : read_a_here ? read_a_queue : read_b_queue;

        always_ff @(posedge clk) begin
            bank_address[b] <= dequeue_use[b] ? dequeue_queue : other_address;
        end

        dqp_sram_256x128 u_bank (
            .clk          (clk),
            .chip_enable  (bank_enable[b]),
            .write_enable (bank_write[b]),
            .address      (bank_address[b]),
            .write_data   (write_data),
            .read_data    (bank_read_data[b])
        );
    end

    // FIRST 2:1 OF THE BANK MUX
    for (genvar p = 0; p < 2; p++) begin : g_pair
        always_ff @(posedge clk) begin
            if (rst) begin
                pair_read[p]   <= 1'b0;
                pair_select[p] <= 1'b0;
            end else begin
                pair_read[p]   <= (bank_enable[2*p] && !bank_write[2*p]) ||
                                  (bank_enable[2*p+1] && !bank_write[2*p+1]);
                pair_select[p] <= bank_enable[2*p+1] && !bank_write[2*p+1];
            end
        end

        // The pair register is clock gated, so the macro outputs see only the 2:1 mux.
        logic pair_clk;

        dqp_clock_gate u_pair_gate (
            .clk         (clk),
            .enable      (pair_read[p]),
            .test_enable (scan_enable),
            .gated_clk   (pair_clk)
        );

        always_ff @(posedge pair_clk) begin
            pair_data[p] <= pair_select[p] ? bank_read_data[2*p+1] : bank_read_data[2*p];
        end
    end

    // SIDE READ OWNERS
    always_ff @(posedge clk) begin
        if (rst) begin
            side_a_stage <= '0;
            side_b_stage <= '0;
        end else begin
            side_a_stage <= {side_a_stage[1:0], read_a_grant};
            side_b_stage <= {side_b_stage[1:0], read_b_grant};
        end
    end

    always_ff @(posedge clk) begin
        side_pair_stage     <= {side_pair_stage[1:0], side_bank[1]};
        side_owner_stage[0] <= read_b_owner;
        side_owner_stage[1] <= side_owner_stage[0];
        side_owner_stage[2] <= side_owner_stage[1];
    end

    assign read_a_granted = side_a_stage[0];
    assign read_b_granted = side_b_stage[0];
    assign side_valid_a   = side_a_stage[2];
    assign side_valid_b   = side_b_stage[2];
    assign side_owner     = side_owner_stage[2];
    assign side_data      = pair_data[side_pair_stage[2]];

    // POINTER STORE
    always_ff @(posedge clk) begin
        if (rst) begin
            pointer_enable <= 1'b0;
            pointer_write  <= 1'b0;
        end else begin
            pointer_enable <= dequeue_pointer_read || pointer_write_request;
            pointer_write  <= !dequeue_pointer_read && pointer_write_request;
        end
    end

    always_ff @(posedge clk) begin
        pointer_address <= dequeue_pointer_read ? dequeue_queue : pointer_write_queue;
    end

    assign pointer_write_done = pointer_write;

    dqp_sram_256x64 u_pointer_low (
        .clk          (clk),
        .chip_enable  (pointer_enable),
        .write_enable (pointer_write),
        .address      (pointer_address),
        .write_data   (pointer_write_data[63:0]),
        .read_data    (pointer_read_low)
    );

    dqp_sram_256x64 u_pointer_high (
        .clk          (clk),
        .chip_enable  (pointer_enable),
        .write_enable (pointer_write),
        .address      (pointer_address),
        .write_data   ({8'd0, pointer_write_data[119:64]}),
        .read_data    (pointer_read_high)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            pointer_read_stage <= 1'b0;
        end else begin
            pointer_read_stage <= pointer_enable && !pointer_write;
        end
    end

    dqp_clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (pointer_read_stage),
        .test_enable (scan_enable),
        .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
        pointer_data <= {pointer_read_high[55:0], pointer_read_low};
    end

endmodule
