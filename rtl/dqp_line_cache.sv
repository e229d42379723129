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
    output logic         write_grant,

    // side reads: port a for link rewrites, port b for extension links
    input  logic         read_a_request,
    input  logic [1:0]   read_a_bank,
    input  logic [7:0]   read_a_queue,
    output logic         read_a_grant,
    input  logic         read_b_request,
    input  logic [1:0]   read_b_bank,
    input  logic [7:0]   read_b_queue,
    input  logic [3:0]   read_b_owner,
    output logic         read_b_grant,
    output logic         side_valid_a,
    output logic         side_valid_b,
    output logic [3:0]   side_owner,
    output logic [127:0] side_data,

    // extension writes
    input  logic         pointer_write_request,
    input  logic [7:0]   pointer_write_queue,
    input  logic [119:0] pointer_write_data,     // registered by the extension tracker
    output logic         pointer_write_grant,

    // D3 registers
    output logic [127:0] pair_data [2],
    output logic [119:0] pointer_data
);

    logic [7:0]   bank_address [4];
    logic [1:0]   pair_use;
    logic [3:0]   bank_enable;
    logic [3:0]   bank_write;
    logic [127:0] bank_read_data [4];

    logic         read_a_bank_free;
    logic         read_b_bank_free;
    logic [1:0]   side_bank;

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
    assign pair_use    = {dequeue_use[3] || dequeue_use[2], dequeue_use[1] || dequeue_use[0]};
    assign write_grant = write_request && !dequeue_use[write_bank];

    assign read_a_bank_free = !pair_use[read_a_bank[1]] &&
                              !(write_request && write_bank == read_a_bank);
    assign read_b_bank_free = !pair_use[read_b_bank[1]] &&
                              !(write_request && write_bank == read_b_bank);
    assign read_a_grant = read_a_request && read_a_bank_free;
    assign read_b_grant = read_b_request && read_b_bank_free && !read_a_grant;

    assign side_bank  = read_a_grant ? read_a_bank : read_b_bank;

    assign pointer_write_grant = pointer_write_request && !dequeue_pointer_read;

    // BANK INPUT REGISTERS
    // A dequeue takes its bank ahead of the write, which therefore needs no grant here. An
    // idle bank ignores its address, so a side read's address is loaded with or without its
    // grant, and only the enables wait for the dequeue's bank.
    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic write_here;
        logic read_a_here;
        logic read_b_here;

        assign write_here  = write_request && write_bank == 2'(b);
        assign read_a_here = read_a_request && read_a_bank == 2'(b);
        assign read_b_here = read_b_request && read_b_bank == 2'(b);

        always_ff @(posedge clk) begin
            if (rst) begin
                bank_enable[b] <= 1'b0;
                bank_write[b]  <= 1'b0;
            end else begin
                bank_enable[b] <= dequeue_use[b] || write_here || (read_a_grant && read_a_bank == 2'(b)) ||
                                  (read_b_grant && read_b_bank == 2'(b));
                bank_write[b]  <= write_here && !dequeue_use[b];
            end
        end

        always_ff @(posedge clk) begin
            if (dequeue_use[b]) begin
                bank_address[b] <= dequeue_queue;
            end else if (write_here) begin
                bank_address[b] <= write_queue;
            end else if (read_a_here) begin
                bank_address[b] <= read_a_queue;
            end else if (read_b_here) begin
                bank_address[b] <= read_b_queue;
            end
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

    assign side_valid_a = side_a_stage[2];
    assign side_valid_b = side_b_stage[2];
    assign side_owner   = side_owner_stage[2];
    assign side_data    = pair_data[side_pair_stage[2]];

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
        if (dequeue_pointer_read) begin
            pointer_address <= dequeue_queue;
        end else if (pointer_write_request) begin
            pointer_address <= pointer_write_queue;
        end
    end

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
