// Read issue: arbitration, tag allocation, tag table and the replay of reads after a memory reset.
module dqp_read_issue (
    input  logic        clk,
    input  logic        rst,

    input  logic        mem_reset_active,
    output logic        replay_busy,

    // requests, extension reads first
    input  logic        extension_request,
    input  logic [31:0] extension_address,
    output logic        extension_grant,
    input  logic        walker_request,
    input  logic [31:0] walker_address,
    output logic        walker_grant,
    output logic [7:0]  grant_tag,

    // tag release and returns
    input  logic        free_list_valid,
    input  logic [7:0]  free_list_tag,
    input  logic        free_extension_valid,
    input  logic [7:0]  free_extension_tag,
    input  logic        returned_valid,
    input  logic [7:0]  returned_tag,

    output logic        rd_valid,
    input  logic        rd_ready,
    output logic [31:0] rd_addr,
    output logic [7:0]  rd_tag,
    output logic        read_sent
);

    typedef enum logic [2:0] {
        IDLE,
        HOLD,
        SCAN,
        WAIT_TABLE,
        CAPTURE,
        SEND
    } replay_state_t;

    logic [255:0]  free_map;
    logic [255:0]  returned;
    logic [255:0]  search;
    logic [255:0]  offer_line;
    logic [255:0]  allocate_line;
    logic [255:0]  free_list_line;
    logic [255:0]  free_extension_line;
    logic [255:0]  returned_line;
    logic          search_found;
    logic [7:0]    search_index;
    logic          next_valid;
    logic [7:0]    next_tag;

    logic          can_issue;
    logic          issue;
    logic          extension_first;
    logic [1:0]    extension_passed;             // arbitrations lost by the waiting extension read
    logic [31:0]   issue_address;

    replay_state_t replay_state;
    logic [7:0]    replay_tag;
    logic [8:0]    reads_out;                    // reads sent and not yet returned
    logic          issued_late;
    logic          returned_late;
    logic [8:0]    replay_left;                  // reads still to be sent again
    logic          replay_needed;
    logic          replay_send;
    logic          replay_table_read;
    logic [1:0]    table_read_stage;

    logic          table_enable;
    logic          table_write;
    logic [7:0]    table_address;
    logic [31:0]   table_write_data;
    logic [31:0]   table_read_data;
    logic [31:0]   replay_address;

    // ISSUE
    assign can_issue       = next_valid && rd_ready && !mem_reset_active && replay_state == IDLE;
    // List reads go first, because every walker waits for its read while an extension read
    // only has to arrive before the head is dequeued. An extension read refused four times
    // goes first, so neither side can starve.
    assign extension_first = extension_request && (extension_passed == 2'd3);
    assign walker_grant    = can_issue && walker_request && !extension_first;
    assign extension_grant = can_issue && extension_request && !walker_grant;
    assign issue           = extension_grant || walker_grant;
    assign issue_address   = extension_grant ? extension_address : walker_address;
    assign grant_tag       = next_tag;
    assign read_sent       = rd_valid && rd_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            extension_passed <= '0;
        end else if (extension_grant) begin
            extension_passed <= '0;
        end else if (can_issue && extension_request && extension_passed != 2'd3) begin
            extension_passed <= extension_passed + 2'd1;
        end
    end

    // TAG ALLOCATOR
    // The next free tag is found a cycle ahead. The search leaves out the tag on offer, so a
    // grant can take the search result at once; tags freed this cycle show up in the next one.
    dqp_decoder u_offer (
        .valid  (next_valid),
        .index  (next_tag),
        .onehot (offer_line)
    );

    dqp_decoder u_allocate (
        .valid  (issue),
        .index  (next_tag),
        .onehot (allocate_line)
    );

    dqp_decoder u_free_list (
        .valid  (free_list_valid),
        .index  (free_list_tag),
        .onehot (free_list_line)
    );

    dqp_decoder u_free_extension (
        .valid  (free_extension_valid),
        .index  (free_extension_tag),
        .onehot (free_extension_line)
    );

    dqp_decoder u_returned (
        .valid  (returned_valid),
        .index  (returned_tag),
        .onehot (returned_line)
    );

    assign search = free_map & ~offer_line;

    dqp_find_first #(.WIDTH(256)) u_free_tag (
        .request (search),
        .found   (search_found),
        .index   (search_index)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            next_valid <= 1'b0;
            next_tag   <= '0;
        end else if (issue || !next_valid) begin
            next_valid <= search_found;
            next_tag   <= search_index;
        end
    end

    for (genvar t = 0; t < 256; t++) begin : g_tag
        always_ff @(posedge clk) begin
            if (rst) begin
                free_map[t] <= 1'b1;
                returned[t] <= 1'b0;
            end else begin
                free_map[t] <= free_list_line[t] || free_extension_line[t] ||
                               (free_map[t] && !allocate_line[t]);
                returned[t] <= !allocate_line[t] && (returned[t] || returned_line[t]);
            end
        end
    end

    // READ PUSH
    // A granted read goes straight into the read crossing, whose FIFO is the first register.
    assign rd_valid = issue || replay_send;
    assign rd_addr  = replay_send ? replay_address : issue_address;
    assign rd_tag   = replay_send ? replay_tag : next_tag;

    // TAG TABLE
    always_ff @(posedge clk) begin
        if (rst) begin
            table_enable <= 1'b0;
            table_write  <= 1'b0;
        end else begin
            table_enable <= issue || replay_table_read;
            table_write  <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            table_address    <= next_tag;
            table_write_data <= issue_address;
        end else if (replay_table_read) begin
            table_address    <= replay_tag;
        end
    end

    dqp_sram_256x32 u_tag_table (
        .clk          (clk),
        .chip_enable  (table_enable),
        .write_enable (table_write),
        .address      (table_address),
        .write_data   (table_write_data),
        .read_data    (table_read_data)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            table_read_stage <= '0;
        end else begin
            table_read_stage <= {table_read_stage[0], replay_table_read};
        end
    end

    always_ff @(posedge clk) begin
        if (table_read_stage[1]) begin
            replay_address <= table_read_data;
        end
    end

    // REPLAY
    // After a memory reset every allocated tag without a return is sent again, in tag order,
    // with the address from the tag table. New reads wait until the scan is through. The scan
    // stops after the last read that was out, so that it does not hold new reads for a
    // sweep of all 256 tags when few or none were out.
    // Reads and returns are counted a cycle late, which keeps the grant and the return
    // handshake out of the count. The scan reads the count at least two cycles after the
    // last grant, and the count only ends the scan early.
    always_ff @(posedge clk) begin
        if (rst) begin
            issued_late   <= 1'b0;
            returned_late <= 1'b0;
            reads_out     <= '0;
        end else begin
            issued_late   <= issue;
            returned_late <= returned_valid;
            if (issued_late && !returned_late) begin
                reads_out <= reads_out + 9'd1;
            end else if (returned_late && !issued_late) begin
                reads_out <= reads_out - 9'd1;
            end
        end
    end

    assign replay_needed     = !free_map[replay_tag] && !returned[replay_tag];
    assign replay_table_read = replay_state == SCAN && replay_needed && !mem_reset_active;
    assign replay_send       = replay_state == SEND && rd_ready && !mem_reset_active;
    assign replay_busy       = replay_state != IDLE && replay_state != HOLD;

    always_ff @(posedge clk) begin
        if (rst) begin
            replay_state <= IDLE;
            replay_tag   <= '0;
        end else if (mem_reset_active) begin
            replay_state <= HOLD;
            replay_tag   <= '0;
        end else begin
            case (replay_state)
                HOLD: begin
                    replay_state <= (reads_out == 9'd0) ? IDLE : SCAN;
                    replay_left  <= reads_out;
                end
                SCAN: begin
                    if (replay_needed) begin
                        replay_state <= WAIT_TABLE;
                        replay_left  <= replay_left - 9'd1;
                    end else if (replay_tag == 8'd255) begin
                        replay_state <= IDLE;
                    end else begin
                        replay_tag <= replay_tag + 8'd1;
                    end
                end
                WAIT_TABLE: begin
                    replay_state <= CAPTURE;
                end
                CAPTURE: begin
                    replay_state <= SEND;
                end
                SEND: begin
                    if (replay_send && (replay_tag == 8'd255 || replay_left == 9'd0)) begin
                        replay_state <= IDLE;
                    end else if (replay_send) begin
                        replay_state <= SCAN;
                        replay_tag   <= replay_tag + 8'd1;
                    end
                end
                default: begin
                    replay_state <= IDLE;
                end
            endcase
        end
    end

endmodule
