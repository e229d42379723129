// State of one queue in the queue table, updated in place by every unit that acts on the queue.
module dqp_queue_entry (
    input  logic       clk,
    input  logic       rst,
    input  logic       scan_enable,

    // selects (early) and their firing conditions (late)
    input  logic       dequeue_select,
    input  logic       dequeue_remove,
    input  logic       notice_select,
    input  logic       notice_bind,
    input  logic       bind_select,
    input  logic       bind_fire,
    input  logic       release_select,
    input  logic       issue_select,
    input  logic [11:0] notice_count,            // this queue's DRAM count after the notice
    input  logic [11:0] issue_count,             // this queue's DRAM count after the read
    input  logic       extension_issue_select,
    input  logic       extension_issue_fire,
    input  logic       commit_select,
    input  logic       commit_extension,
    input  logic       commit_last,
    input  logic       commit_unbind,
    input  logic       cached_select,
    input  logic       pick_select,
    input  logic       pick_fire,

    // views
    output logic       hit,
    output logic       empty,
    output logic       head_extension,
    output logic [1:0] head_slot,
    output logic [1:0] tail_slot,
    output logic       rewrite,
    output logic       space_one,
    output logic       space_two,
    output logic [11:0] dram_count,
    output logic       fill_zero,
    output logic       eligible,
    output logic       pending
);

    logic        gated_clk;
    logic        count_clk;

    logic [2:0]  fill;                           // cached words, 0 to 4
    logic [1:0]  head;
    logic [3:0]  extension_position;             // per cached word, counted from the head
    logic        extension_cached;               // the head's extension is in the pointer store
    logic        reserved;                       // old head slot kept until the extension read issues
    logic        pending_flag;                   // waits for the extension tracker
    logic        inflight;                       // list read issued and not yet retired
    logic        stale;                          // last cached word was read as the tail
    logic        bound;

    logic        dequeue_hit;
    logic [3:0]  extension_next;
    logic        new_head_extension;
    logic        fill_one;
    logic        fill_four;
    logic        fill_three;
    logic        fill_two;
    logic [2:0]  fill_next;
    logic        dram_zero;

    // VIEWS
    assign fill_zero      = (fill == 3'd0);
    assign fill_one       = (fill == 3'd1);
    assign fill_two       = (fill == 3'd2);
    assign fill_three     = (fill == 3'd3);
    assign fill_four      = fill[2];
    assign head_extension = extension_position[0];
    assign hit            = !fill_zero && (!head_extension || extension_cached);
    assign dram_zero      = (dram_count == 12'd0);
    assign empty          = fill_zero && !inflight && dram_zero;
    assign head_slot      = head;
    assign tail_slot      = head + fill[1:0];
    assign rewrite        = stale && !fill_zero;
    assign pending        = pending_flag;

    // Room counts the cached words, the word in flight and a reserved slot, at most four.
    assign space_one = !fill_four && !(fill_three && (inflight || reserved)) &&
                       !(fill_two && inflight && reserved);
    assign space_two = fill_zero || (fill_one && !(inflight && reserved)) ||
                       (fill_two && !inflight && !reserved);
    assign eligible  = !bound && !dram_zero && space_two;

    // FILL AND HEAD
    assign dequeue_hit = dequeue_select && dequeue_remove && hit;

    // A dequeue and a commit in one cycle leave the fill count as it is.
    always_comb begin
        case ({dequeue_hit, commit_select})
            2'b10:   fill_next = fill - 3'd1;
            2'b01:   fill_next = fill + 3'd1;
            default: fill_next = fill;
        endcase
    end

    // The extension bits shift down with every dequeue, and a commit writes the bit of the
    // new tail word behind the last cached one.
    for (genvar k = 0; k < 4; k++) begin : g_extension
        logic shifted;
        logic write_here;

        if (k < 3) begin : g_shift
            assign shifted = dequeue_hit ? extension_position[k+1] : extension_position[k];
        end else begin : g_top
            assign shifted = !dequeue_hit && extension_position[k];
        end
        assign write_here        = commit_select && (dequeue_hit ? fill == 3'(k + 1) : fill == 3'(k));
        assign extension_next[k] = write_here ? commit_extension : shifted;
    end

    assign new_head_extension = extension_next[0];

    // STATE
    dqp_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | dequeue_select | notice_select | bind_select | release_select |
                      issue_select | extension_issue_select | commit_select | cached_select |
                      pick_select),
        .test_enable (scan_enable),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            fill             <= '0;
            head             <= '0;
            extension_cached <= 1'b0;
            reserved         <= 1'b0;
            pending_flag     <= 1'b0;
            inflight         <= 1'b0;
            bound            <= 1'b0;
        end else begin
            fill          <= fill_next;
            head          <= head + {1'b0, dequeue_hit};

            // a new head drops the cached extension; the tracker brings the next one
            extension_cached <= cached_select ||
                                (extension_cached && !dequeue_hit && !(commit_select && fill_zero));
            reserved         <= (reserved || (dequeue_hit && fill_next != 3'd0 && new_head_extension)) &&
                                !(extension_issue_select && extension_issue_fire);
            pending_flag     <= (pending_flag || (dequeue_hit && fill_next != 3'd0 && new_head_extension)) &&
                                !(pick_select && pick_fire);

            inflight   <= issue_select || (inflight && !commit_select);
            bound      <= (bind_select && bind_fire) || (notice_select && notice_bind) ||
                          (bound && !release_select && !(commit_select && commit_unbind));
        end
    end

    // The extension and stale bits are read only for cached words, which a commit writes
    // first, so they go without reset.
    always_ff @(posedge gated_clk) begin
        extension_position <= extension_next;
        stale              <= commit_select ? commit_last : stale;
    end

    // DRAM COUNT
    // The count has its own gate and takes the shared result of the notice or of the granted
    // read. Both buses carry zero in reset.
    dqp_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (rst | notice_select | issue_select),
        .test_enable (scan_enable),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        dram_count <= notice_select ? notice_count : issue_count;
    end

endmodule
