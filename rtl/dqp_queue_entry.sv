// State of one queue in the queue table, updated in place by every unit that acts on the queue.
module dqp_queue_entry #(
    parameter logic [1:0] QUEUE_LOW = 2'd0        // queue number modulo 4, offsets the bank map
) (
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
    input  logic       issue_fire,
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
    output logic [1:0] head_bank,
    output logic [1:0] reserved_bank,
    output logic [1:0] tail_slot,
    output logic       rewrite,
    output logic       space_one,
    output logic       space_two,
    output logic       dram_zero,
    output logic       dram_one,
    output logic       fill_zero,
    output logic       eligible,
    output logic       pending
);

    logic        gated_clk;

    logic [2:0]  fill;
    logic [1:0]  head;
    logic [3:0]  has_extension;                  // per cached slot
    logic        extension_cached;               // the head's extension is in the pointer store
    logic        reserved;                       // old head slot kept until the extension read issues
    logic        pending_flag;                   // waits for the extension tracker
    logic [11:0] dram_count;                     // words noticed and not yet read
    logic        inflight;                       // list read issued and not yet retired
    logic        stale;                          // last cached word was read as the tail
    logic        bound;

    logic [2:0]  fill_next;
    logic [1:0]  head_next;
    logic [3:0]  has_extension_next;
    logic        extension_cached_next;
    logic        reserved_next;
    logic        pending_next;
    logic [11:0] dram_count_next;
    logic        inflight_next;
    logic        stale_next;
    logic        bound_next;

    logic        dequeue_hit;
    logic [2:0]  occupied;
    logic [1:0]  new_head;

    // VIEWS
    assign head_extension = has_extension[head];
    assign hit            = (fill != 3'd0) && (!head_extension || extension_cached);
    assign dram_zero      = (dram_count == 12'd0);
    assign dram_one       = (dram_count == 12'd1);
    assign fill_zero      = (fill == 3'd0);
    assign empty          = fill_zero && !inflight && dram_zero;
    assign head_bank      = head + QUEUE_LOW;
    assign reserved_bank  = head - 2'd1 + QUEUE_LOW;
    assign tail_slot      = head + fill[1:0];
    assign rewrite        = stale && !fill_zero;
    assign occupied       = fill + {2'b00, inflight} + {2'b00, reserved};
    assign space_one      = (occupied <= 3'd3);
    assign space_two      = (occupied <= 3'd2);
    assign eligible       = !bound && !dram_zero && space_two;
    assign pending        = pending_flag;

    // NEXT STATE
    assign dequeue_hit = dequeue_select && dequeue_remove && hit;
    assign new_head    = head + 2'd1;

    always_comb begin
        has_extension_next = has_extension;
        if (commit_select) begin
            has_extension_next[tail_slot] = commit_extension;
        end

        fill_next = fill;
        if (dequeue_hit && !commit_select) begin
            fill_next = fill - 3'd1;
        end
        if (commit_select && !dequeue_hit) begin
            fill_next = fill + 3'd1;
        end

        head_next = dequeue_hit ? new_head : head;

        extension_cached_next = extension_cached;
        reserved_next = reserved;
        pending_next = pending_flag;
        if (dequeue_hit) begin
            extension_cached_next = 1'b0;
            if (fill_next != 3'd0 && has_extension_next[new_head]) begin
                reserved_next = 1'b1;
                pending_next = 1'b1;
            end
        end
        if (commit_select && fill_zero) begin
            extension_cached_next = 1'b0;
        end
        if (cached_select) begin
            extension_cached_next = 1'b1;
        end
        if (extension_issue_select && extension_issue_fire) begin
            reserved_next = 1'b0;
        end
        if (pick_select && pick_fire) begin
            pending_next = 1'b0;
        end

        dram_count_next = dram_count;
        if (notice_select && !(issue_select && issue_fire)) begin
            dram_count_next = dram_count + 12'd1;
        end
        if (issue_select && issue_fire && !notice_select) begin
            dram_count_next = dram_count - 12'd1;
        end

        inflight_next = inflight;
        if (commit_select) begin
            inflight_next = 1'b0;
        end
        if (issue_select && issue_fire) begin
            inflight_next = 1'b1;
        end

        stale_next = commit_select ? commit_last : stale;

        bound_next = bound;
        if (release_select || (commit_select && commit_unbind)) begin
            bound_next = 1'b0;
        end
        if ((bind_select && bind_fire) || (notice_select && notice_bind)) begin
            bound_next = 1'b1;
        end
    end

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
            has_extension    <= '0;
            extension_cached <= 1'b0;
            reserved         <= 1'b0;
            pending_flag     <= 1'b0;
            dram_count       <= '0;
            inflight         <= 1'b0;
            stale            <= 1'b0;
            bound            <= 1'b0;
        end else begin
            fill             <= fill_next;
            head             <= head_next;
            has_extension    <= has_extension_next;
            extension_cached <= extension_cached_next;
            reserved         <= reserved_next;
            pending_flag     <= pending_next;
            dram_count       <= dram_count_next;
            inflight         <= inflight_next;
            stale            <= stale_next;
            bound            <= bound_next;
        end
    end

endmodule
