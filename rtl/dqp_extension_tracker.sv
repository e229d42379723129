// Extension tracker: reads the extension word of every new multi-cell head and writes it to the pointer store.
module dqp_extension_tracker (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_enable,

    // heads made by a dequeue
    input  logic [255:0] pending,
    output logic         pick_valid,
    output logic [7:0]   pick_queue,
    input  logic [1:0]   pick_bank,
    output logic         pick_fire,

    // heads made by a retire into an empty cache
    input  logic         handoff_push,
    input  logic [7:0]   handoff_queue,
    input  logic [31:0]  handoff_address,
    output logic         handoff_space,

    // link of the old head, read from its reserved slot
    output logic         read_request,
    output logic [1:0]   read_bank,
    output logic [7:0]   read_queue,
    output logic [3:0]   read_owner,
    input  logic         read_granted,           // for the request of the last cycle
    input  logic         side_valid,
    input  logic [3:0]   side_owner,
    input  logic [31:0]  side_link,

    // read issue
    output logic         candidate_valid,
    output logic [7:0]   candidate_queue,
    output logic [31:0]  candidate_address,
    input  logic         extension_grant,
    input  logic [7:0]   grant_tag,

    // returns
    input  logic [7:0]   return_tag,
    output logic         return_found,
    output logic [3:0]   return_entry,
    output logic         pointer_ready,
    input  logic         return_capture,
    input  logic [3:0]   return_capture_entry,
    input  logic [119:0] return_data,

    // pointer store write
    output logic         pointer_write_request,
    output logic [7:0]   pointer_write_queue,
    output logic [119:0] pointer_write_data,
    input  logic         pointer_write_done,     // the write of the last cycle was granted

    // completion
    output logic         cached_valid,
    output logic [7:0]   cached_queue,
    output logic         free_tag_valid,
    output logic [7:0]   free_tag
);

    localparam int ENTRIES = 16;

    typedef enum logic [2:0] {
        FREE,
        LINK,
        LINK_WAIT,
        READY,
        CANDIDATE,
        ISSUED
    } entry_state_t;

    entry_state_t        state   [ENTRIES];
    logic [7:0]          queue   [ENTRIES];
    logic [1:0]          bank    [ENTRIES];
    logic [31:0]         address [ENTRIES];
    logic [7:0]          tag     [ENTRIES];

    logic [ENTRIES-1:0]  entry_free;
    logic [ENTRIES-1:0]  entry_link;
    logic [ENTRIES-1:0]  entry_ready;
    logic [ENTRIES-1:0]  entry_match;

    logic                free_found;
    logic [3:0]          free_index;
    logic                link_found;
    logic [3:0]          link_index;
    logic                link_request;            // link read waiting for its grant
    logic                link_valid;              // link returned from the bank
    logic [3:0]          link_owner;
    logic [31:0]         link_value;
    logic [31:0]         link_address;
    logic [3:0]          link_entry;
    logic                link_granted;
    logic                ready_found;
    logic [3:0]          ready_index;

    logic [255:0]        pick_mask;
    logic [7:0]          last_pick;              // round-robin position
    logic                search_all;
    logic [15:0]         above_high;
    logic [15:0]         equal_high;
    logic [15:0]         above_low;
    logic [255:0]        after_last;
    logic [255:0]        pick_candidates;
    logic                pick_found;
    logic [7:0]          pick_index;
    logic                pick_leaves;

    logic [7:0]          handoff_queue_slot   [8];
    logic [31:0]         handoff_address_slot [8];
    logic [2:0]          handoff_read;
    logic [2:0]          handoff_write;
    logic [3:0]          handoff_count;
    logic                handoff_pop;

    logic                candidate_leaves;

    logic [3:0]          writer_entry [2];
    logic [119:0]        writer_data  [2];
    logic                writer_read;
    logic                writer_write;
    logic [1:0]          writer_count;
    logic                writer_next;            // slot of the next write
    logic [1:0]          writer_waiting;         // words not yet granted
    logic                done_valid;
    logic                write_clk;
    logic [3:0]          done_entry;

    // ENTRY VECTORS
    for (genvar e = 0; e < ENTRIES; e++) begin : g_vector
        assign entry_free[e]  = (state[e] == FREE);
        assign entry_link[e]  = (state[e] == LINK) && !(link_request && link_entry == 4'(e));
        assign entry_ready[e] = (state[e] == READY);
        assign entry_match[e] = (state[e] == ISSUED) && tag[e] == return_tag;
    end

    dqp_find_first #(.WIDTH(ENTRIES)) u_free (
        .request (entry_free),
        .found   (free_found),
        .index   (free_index)
    );

    // An entry comes back to these selects with every new head, so each starts after the
    // entry it served last.
    dqp_round_robin #(.WIDTH(ENTRIES)) u_link (
        .clk     (clk),
        .rst     (rst),
        .request (entry_link),
        .take    (link_found && (!link_request || link_granted)),
        .found   (link_found),
        .index   (link_index)
    );

    dqp_round_robin #(.WIDTH(ENTRIES)) u_ready (
        .clk     (clk),
        .rst     (rst),
        .request (entry_ready),
        .take    (ready_found && candidate_leaves),
        .found   (ready_found),
        .index   (ready_index)
    );

    dqp_find_first #(.WIDTH(ENTRIES)) u_return (
        .request (entry_match),
        .found   (return_found),
        .index   (return_entry)
    );

    // PENDING SCAN
    // A queue that is dequeued all the time makes a new head after every hit, so the scan
    // is round robin. Otherwise a high queue's head would wait while lower queues are dequeued.
    // The held pick is masked until its pending bit clears, one cycle after the allocation.
    dqp_decoder u_pick_mask (
        .valid  (pick_valid),
        .index  (pick_queue),
        .onehot (pick_mask)
    );

    // Queues above the last pick, from a 16 by 16 split of its number
    for (genvar j = 0; j < 16; j++) begin : g_pointer
        assign above_high[j] = (4'(j) > last_pick[7:4]);
        assign equal_high[j] = (4'(j) == last_pick[7:4]);
        assign above_low[j]  = (4'(j) > last_pick[3:0]);
    end

    for (genvar i = 0; i < 256; i++) begin : g_after
        assign after_last[i] = search_all || above_high[i/16] || (equal_high[i/16] && above_low[i%16]);
    end

    assign pick_candidates = pending & ~pick_mask & after_last;

    dqp_find_first #(.WIDTH(256)) u_pick (
        .request (pick_candidates),
        .found   (pick_found),
        .index   (pick_index)
    );

    assign handoff_pop = (handoff_count != 4'd0) && free_found;
    assign pick_fire   = pick_valid && free_found && !handoff_pop;
    assign pick_leaves = !pick_valid || pick_fire;

    // A scan that finds nothing above the last pick searches from queue 0 next, which costs
    // a cycle on each wrap.
    always_ff @(posedge clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
            last_pick  <= '0;
            search_all <= 1'b1;
        end else if (pick_leaves) begin
            pick_valid <= pick_found;
            if (pick_found) begin
                last_pick  <= pick_index;
                search_all <= (pick_index == 8'd255);
            end else begin
                search_all <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pick_leaves) begin
            pick_queue <= pick_index;
        end
    end

    // HANDOFF QUEUE
    // Three pushes can be on their way when the retire stage checks for space, since a push
    // comes with the commit, two cycles after the attempt. So it leaves three of the eight slots.
    assign handoff_space = (handoff_count <= 4'd5);

    always_ff @(posedge clk) begin
        if (rst) begin
            handoff_read  <= '0;
            handoff_write <= '0;
            handoff_count <= '0;
        end else begin
            if (handoff_push) begin
                handoff_write <= handoff_write + 3'd1;
            end
            if (handoff_pop) begin
                handoff_read <= handoff_read + 3'd1;
            end
            if (handoff_push && !handoff_pop) begin
                handoff_count <= handoff_count + 4'd1;
            end else if (handoff_pop && !handoff_push) begin
                handoff_count <= handoff_count - 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (handoff_push) begin
            handoff_queue_slot[handoff_write]   <= handoff_queue;
            handoff_address_slot[handoff_write] <= handoff_address;
        end
    end

    // LINK READS
    // The request is registered, so the bank arbitration does not wait for the search. The
    // grant depends on the dequeue of this cycle, so the line cache registers it before it
    // frees the request and moves the entry on. The request pauses for that cycle, which
    // limits link reads to one every two cycles.
    assign link_granted = read_granted;

    always_ff @(posedge clk) begin
        if (rst) begin
            link_request <= 1'b0;
        end else if (!link_request || link_granted) begin
            link_request <= link_found;
        end
    end

    always_ff @(posedge clk) begin
        if (!link_request || link_granted) begin
            link_entry <= link_index;
            read_bank  <= bank[link_index];
            read_queue <= queue[link_index];
        end
    end

    assign read_request = link_request && !link_granted;
    assign read_owner   = link_entry;

    // LINK CAPTURE
    // The extension word follows the old head's link. The link is registered as it leaves
    // the bank mux, and the add is done behind that register.
    always_ff @(posedge clk) begin
        if (rst) begin
            link_valid <= 1'b0;
        end else begin
            link_valid <= side_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (side_valid) begin
            link_owner <= side_owner;
            link_value <= side_link;
        end
    end

    assign link_address = link_value + 32'd1;

    // ISSUE CANDIDATE
    assign candidate_leaves = !candidate_valid || extension_grant;

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_valid <= 1'b0;
        end else if (candidate_leaves) begin
            candidate_valid <= ready_found;
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_leaves) begin
            candidate_queue   <= queue[ready_index];
            candidate_address <= address[ready_index];
        end
    end

    // ENTRIES
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        always_ff @(posedge clk) begin
            if (rst) begin
                state[e] <= FREE;
            end else begin
                case (state[e])
                    FREE: begin
                        if (handoff_pop && free_index == 4'(e)) begin
                            state[e] <= READY;
                        end else if (pick_fire && free_index == 4'(e)) begin
                            state[e] <= LINK;
                        end
                    end
                    LINK: begin
                        if (link_granted && link_entry == 4'(e)) begin
                            state[e] <= LINK_WAIT;
                        end
                    end
                    LINK_WAIT: begin
                        if (link_valid && link_owner == 4'(e)) begin
                            state[e] <= READY;
                        end
                    end
                    READY: begin
                        if (candidate_leaves && ready_index == 4'(e)) begin
                            state[e] <= CANDIDATE;
                        end
                    end
                    CANDIDATE: begin
                        if (extension_grant) begin
                            state[e] <= ISSUED;
                        end
                    end
                    ISSUED: begin
                        if (done_valid && done_entry == 4'(e)) begin
                            state[e] <= FREE;
                        end
                    end
                    default: begin
                        state[e] <= FREE;
                    end
                endcase
            end
        end

        // The entry registers are clock gated, so they need no hold mux.
        logic allocate;
        logic link_load;
        logic entry_clk;
        logic address_clk;
        logic tag_clk;
        logic [7:0]  entry_queue;
        logic [1:0]  entry_bank;
        logic [31:0] entry_address;
        logic [7:0]  entry_tag;

        assign allocate  = state[e] == FREE && (handoff_pop || pick_fire) && free_index == 4'(e);
        assign link_load = state[e] == LINK_WAIT && link_valid && link_owner == 4'(e);

        dqp_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (allocate),
            .test_enable (scan_enable),
            .gated_clk   (entry_clk)
        );

        dqp_clock_gate u_address_gate (
            .clk         (clk),
            .enable      ((allocate && handoff_pop) || link_load),
            .test_enable (scan_enable),
            .gated_clk   (address_clk)
        );

        dqp_clock_gate u_tag_gate (
            .clk         (clk),
            .enable      (state[e] == CANDIDATE && extension_grant),
            .test_enable (scan_enable),
            .gated_clk   (tag_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_queue <= handoff_pop ? handoff_queue_slot[handoff_read] : pick_queue;
            entry_bank  <= pick_bank;
        end

        always_ff @(posedge address_clk) begin
            entry_address <= (state[e] == FREE) ? handoff_address_slot[handoff_read] : link_address;
        end

        always_ff @(posedge tag_clk) begin
            entry_tag <= grant_tag;
        end

        assign queue[e]   = entry_queue;
        assign bank[e]    = entry_bank;
        assign address[e] = entry_address;
        assign tag[e]     = entry_tag;
    end

    // POINTER STORE WRITER
    // Two returns can wait for the port, which a dequeue takes first. The granted word is in
    // the data register that drives the macro pins, and completes in the next cycle.
    // The grant depends on the dequeue's queue table read, so the line cache registers it. The
    // read pointer and the count take it a cycle later, and done_valid corrects them until then.
    assign done_valid            = pointer_write_done;
    assign writer_next           = writer_read ^ done_valid;
    assign writer_waiting        = writer_count - 2'(done_valid);
    assign pointer_ready         = (writer_waiting != 2'd2);
    assign pointer_write_request = (writer_waiting != 2'd0);
    assign pointer_write_queue   = queue[writer_entry[writer_next]];

    always_ff @(posedge clk) begin
        if (rst) begin
            writer_read  <= 1'b0;
            writer_write <= 1'b0;
            writer_count <= '0;
        end else begin
            if (return_capture) begin
                writer_write <= !writer_write;
            end
            writer_read  <= writer_next;
            writer_count <= writer_waiting + 2'(return_capture);
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_writer
        logic         slot_clk;
        logic [3:0]   slot_entry;
        logic [119:0] slot_data;

        dqp_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (return_capture && writer_write == 1'(k)),
            .test_enable (scan_enable),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_entry <= return_capture_entry;
            slot_data  <= return_data;
        end

        assign writer_entry[k] = slot_entry;
        assign writer_data[k]  = slot_data;
    end

    // The data register follows every request, so its gate does not wait for the dequeue. A
    // refused word is loaded again in the next cycle.
    dqp_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (pointer_write_request),
        .test_enable (scan_enable),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        pointer_write_data <= writer_data[writer_next];
        done_entry         <= writer_entry[writer_next];
    end

    assign cached_valid   = done_valid;
    assign cached_queue   = queue[done_entry];
    assign free_tag_valid = done_valid;
    assign free_tag       = tag[done_entry];

endmodule
