// Line cache: four word banks, the pointer store and the arbitration of their single ports.
module dqp_line_cache (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_enable,

    // dequeue reads, decided in D1 and registered here
    input  logic [3:0]   dequeue_use,            // one-hot bank of a hit, zero otherwise
    input  logic [7:0]   dequeue_queue,
    input  logic         dequeue_pointer_read,
    input  logic         dequeue_conflict,       // the dequeue takes the bank of this cycle's write

    // retire writes
    input  logic         write_request,
    input  logic [1:0]   write_bank,
    input  logic [7:0]   write_queue,
    input  logic [127:0] write_data,             // registered by the retire stage
    input  logic         write_commit,           // the write completes a retire if it wins
    output logic         write_refused,          // the write of the last cycle met a dequeue
    output logic         write_committed,        // the retire of two cycles ago won its bank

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

    // D2 input registers
    logic [3:0]   d2_use;
    logic [7:0]   d2_queue;
    logic [7:0]   d2_other_address [4];
    logic [3:0]   d2_write_target;
    logic [3:0]   d2_read_a_here;
    logic [3:0]   d2_read_b_here;
    logic         d2_read_b_high;
    logic         d2_pointer_read;
    logic         d2_pointer_write;
    logic         d2_commit;
    logic [3:0]   d2_address_use;         // unreset copies for the address and side selects
    logic         d2_address_pointer;
    logic [1:0]   d2_side_pair;
    logic [7:0]   d2_pointer_queue;

    logic [3:0]   write_target;
    logic         read_a_clear;
    logic         read_b_clear;
    logic [1:0]   read_a_pair;
    logic [3:0]   read_a_here;
    logic [3:0]   read_b_here;

    logic [7:0]   bank_address [4];
    logic [3:0]   bank_enable;
    logic [3:0]   bank_write;
    logic [127:0] bank_read_data [4];
    logic [1:0]   pair_use;
    logic [1:0]   pair_free;
    logic [1:0]   side_a_pair;
    logic [1:0]   side_b_pair;
    logic         read_a_grant;
    logic         read_b_grant;
    logic [1:0]   address_free;
    logic         side_high;

    logic [1:0]   pair_read;
    logic [1:0]   pair_select;

    logic [1:0]   side_a_stage;
    logic [1:0]   side_b_stage;
    logic [1:0]   side_pair_stage;
    logic [3:0]   side_owner_stage [3];

    logic [7:0]   pointer_address;
    logic         pointer_enable;
    logic         pointer_write;
    logic         pointer_read_stage;
    logic         pointer_clk;
    logic [63:0]  pointer_read_low;
    logic [63:0]  pointer_read_high;

    // OTHER REQUESTS
    assign write_target = {4{write_request}} & (4'd1 << write_bank);
    assign read_a_clear = read_a_request && !(write_request && write_bank == read_a_bank);
    assign read_b_clear = read_b_request && !(write_request && write_bank == read_b_bank);
    assign read_a_pair  = {2{read_a_clear}} & (2'd1 << read_a_bank[1]);

    for (genvar b = 0; b < 4; b++) begin : g_request
        assign read_a_here[b] = read_a_clear && read_a_bank == 2'(b);
        assign read_b_here[b] = read_b_clear && read_b_bank == 2'(b) && !read_a_pair[b/2];
    end

    // D2 INPUT REGISTERS
    // The dequeue's bank, queue and pointer read arrive at the end of the queue table read, so
    // they are registered as they are and every macro input is decoded after the edge. The other
    // requests are registered already resolved against each other.
    always_ff @(posedge clk) begin
        if (rst) begin
            d2_use           <= '0;
            d2_write_target  <= '0;
            d2_read_a_here   <= '0;
            d2_read_b_here   <= '0;
            d2_pointer_read  <= 1'b0;
            d2_pointer_write <= 1'b0;
            d2_commit        <= 1'b0;
        end else begin
            d2_use           <= dequeue_use;
            d2_write_target  <= write_target;
            d2_read_a_here   <= read_a_here;
            d2_read_b_here   <= read_b_here;
            d2_pointer_read  <= dequeue_pointer_read;
            d2_pointer_write <= pointer_write_request;
            d2_commit        <= write_commit;
        end
    end

    // The address and side pair selects take unreset copies of their terms, so that like the
    // data path they follow the inputs through a reset, while the enables are held low.
    always_ff @(posedge clk) begin
        d2_address_use     <= dequeue_use;
        d2_address_pointer <= dequeue_pointer_read;
        d2_side_pair       <= read_a_pair;
        d2_queue           <= dequeue_queue;
        d2_read_b_high     <= read_b_bank[1];
        d2_pointer_queue   <= pointer_write_queue;
    end

    for (genvar b = 0; b < 4; b++) begin : g_other
        always_ff @(posedge clk) begin
            d2_other_address[b] <= write_target[b] ? write_queue : read_a_here[b] ? read_a_queue : read_b_queue;
        end
    end

    // ARBITRATION
    // A side read shares its pair's D3 register with the dequeue, so it avoids the whole pair.
    // Port b yields to port a in its own pair, and to a grant of port a in the other pair. A
    // dequeue takes its bank ahead of the write, and the retire stage acts on a refusal a cycle
    // later.
    assign pair_use    = {d2_use[3] || d2_use[2], d2_use[1] || d2_use[0]};
    assign pair_free   = ~pair_use;
    assign side_a_pair = {d2_read_a_here[3] || d2_read_a_here[2], d2_read_a_here[1] || d2_read_a_here[0]};
    assign side_b_pair = {d2_read_b_here[3] || d2_read_b_here[2], d2_read_b_here[1] || d2_read_b_here[0]};

    assign read_a_grant = |(side_a_pair & pair_free);
    assign read_b_grant = |(side_b_pair & pair_free & ~({side_a_pair[0], side_a_pair[1]} & {pair_free[0], pair_free[1]}));
    assign address_free = ~{d2_address_use[3] || d2_address_use[2], d2_address_use[1] || d2_address_use[0]};
    assign side_high    = |(d2_side_pair & address_free) ? d2_side_pair[1] : d2_read_b_high;

    assign read_a_granted = read_a_grant;
    assign read_b_granted = read_b_grant;

    // WRITE OUTCOME
    // The refusal is a register behind the queue table's conflict read, because the retire
    // stage's next write request uses it early in the next cycle. The commit is decided a cycle
    // later from the D2 registers, so the dequeue's read does not reach the commit's loads in
    // the queue table and the walkers in its own cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            write_refused   <= 1'b0;
            write_committed <= 1'b0;
        end else begin
            write_refused   <= dequeue_conflict;
            write_committed <= d2_commit && !(|(d2_write_target & d2_use));
        end
    end

    // BANKS
    // An idle bank ignores its address, so the dequeue's bank only picks between its queue and
    // the address chosen in D1.
    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic side_here;

        assign side_here       = d2_read_a_here[b] || (d2_read_b_here[b] && !(side_a_pair[1-b/2] && pair_free[1-b/2]));
        assign bank_enable[b]  = d2_use[b] || d2_write_target[b] || (side_here && pair_free[b/2]);
        assign bank_write[b]   = d2_write_target[b] && !d2_use[b];
        assign bank_address[b] = d2_address_use[b] ? d2_queue : d2_other_address[b];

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
            side_a_stage <= {side_a_stage[0], read_a_grant};
            side_b_stage <= {side_b_stage[0], read_b_grant};
        end
    end

    always_ff @(posedge clk) begin
        side_pair_stage     <= {side_pair_stage[0], side_high};
        side_owner_stage[0] <= read_b_owner;
        side_owner_stage[1] <= side_owner_stage[0];
        side_owner_stage[2] <= side_owner_stage[1];
    end

    assign side_valid_a = side_a_stage[1];
    assign side_valid_b = side_b_stage[1];
    assign side_owner   = side_owner_stage[2];
    assign side_data    = pair_data[side_pair_stage[1]];

    // POINTER STORE
    assign pointer_enable     = d2_pointer_read || d2_pointer_write;
    assign pointer_write      = !d2_pointer_read && d2_pointer_write;
    assign pointer_address    = d2_address_pointer ? d2_queue : d2_pointer_queue;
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
