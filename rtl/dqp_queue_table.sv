// Queue table: 256 queue entries in flops with one read port for each unit that looks up a queue.
module dqp_queue_table (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_enable,

    // dequeue or peek in D1
    input  logic [7:0]   dequeue_queue,
    input  logic [15:0]  dequeue_high,
    input  logic [15:0]  dequeue_low,
    input  logic         dequeue_remove,
    output logic         dequeue_hit,
    output logic         dequeue_empty,
    output logic         dequeue_extension,
    output logic [1:0]   dequeue_bank,
    output logic [3:0]   dequeue_use,
    input  logic [3:0]   write_target,           // the retire write's bank, one-hot, zero without a write
    output logic         dequeue_conflict,       // the dequeue takes the bank of that write

    // notice count read (N1), count write and direct bind (N2)
    input  logic [15:0]  notice_read_high,
    input  logic [15:0]  notice_read_low,
    output logic [11:0]  notice_read_count,
    output logic         notice_read_space_two,
    input  logic         notice_valid,
    input  logic [7:0]   notice_queue,
    input  logic [15:0]  notice_high,
    input  logic [15:0]  notice_low,
    input  logic [11:0]  notice_count,
    input  logic         notice_bind,

    // scheduler bind
    input  logic         bind_valid,
    input  logic [7:0]   bind_queue,
    input  logic         bind_fire,

    // walker unbind after its write-back
    input  logic         release_valid,
    input  logic [7:0]   release_queue,

    // list read candidate (C1), and the granted read's count write a cycle after its grant
    input  logic [15:0]  candidate_high,
    input  logic [15:0]  candidate_low,
    output logic [11:0]  candidate_count,
    output logic         candidate_space_one,
    input  logic [15:0]  issue_high,
    input  logic [15:0]  issue_low,
    input  logic [11:0]  issue_count,

    // extension read candidate
    input  logic         extension_issue_valid,
    input  logic [7:0]   extension_issue_queue,
    input  logic         extension_issue_fire,

    // retire lookup
    input  logic [7:0]   retire_queue,
    output logic [1:0]   retire_tail,
    output logic         retire_rewrite,

    // room for the word in the retire stage, read a cycle ahead of its commit
    input  logic [15:0]  retire_high,
    input  logic [15:0]  retire_low,
    output logic         retire_space_one,

    // retire commit
    input  logic         commit_valid,
    input  logic [15:0]  commit_high,
    input  logic [15:0]  commit_low,
    input  logic         commit_extension,
    input  logic         commit_last,
    input  logic         commit_unbind,
    output logic         commit_fill_zero,

    // extension written to the pointer store
    input  logic         cached_valid,
    input  logic [7:0]   cached_queue,

    // extension tracker pick
    input  logic         pick_valid,
    input  logic [7:0]   pick_queue,
    input  logic         pick_fire,
    output logic [1:0]   pick_bank,

    output logic [255:0] eligible,
    output logic [255:0] pending
);

    // Each select is the AND of two 16-line predecodes of the queue number.
    localparam int SOURCES = 9;
    localparam int DEQUEUE = 0;
    localparam int NOTICE = 1;
    localparam int BIND = 2;
    localparam int RELEASE = 3;
    localparam int ISSUE = 4;
    localparam int EXTENSION_ISSUE = 5;
    localparam int COMMIT = 6;
    localparam int CACHED = 7;
    localparam int PICK = 8;

    logic         source_valid [SOURCES];
    logic [7:0]   source_queue [SOURCES];
    logic [15:0]  select_high  [SOURCES];
    logic [15:0]  select_low   [SOURCES];

    logic [255:0] hit;
    logic [255:0] empty;
    logic [255:0] head_extension;
    logic [1:0]   head_slot     [256];
    logic [1:0]   tail_slot     [256];
    logic [255:0] rewrite;
    logic [255:0] space_one;
    logic [255:0] space_two;
    logic [11:0]  dram_count [256];
    logic [11:0]  notice_write_count;
    logic [11:0]  issue_write_count;
    logic [1:0]   head_bank     [256];
    logic [255:0][12:0] count_two;
    logic [255:0][12:0] count_one;
    logic [255:0][8:0]  dequeue_view;
    logic [8:0]         dequeue_group [16];
    logic [15:0]        group_conflict;

    logic [255:0] fill_zero;
    logic         dequeue_stored_empty;

    logic [15:0]  row_reset;   // copies of rst, one per row of 16 entries
    logic         bus_reset;   // copy of rst for the count buses

    // RESET COPIES
    // The table holds most of the core's reset loads, so each row of 16 entries takes its own
    // registered copy of rst. Every copy is kept, because merged copies would again be one flop.
    for (genvar row = 0; row < 16; row++) begin : g_row_reset
        (* keep *)
        always_ff @(posedge clk) begin
            row_reset[row] <= rst;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        bus_reset <= rst;
    end

    // SELECT PREDECODE
    assign source_valid[BIND]            = bind_valid;
    assign source_queue[BIND]            = bind_queue;
    assign source_valid[RELEASE]         = release_valid;
    assign source_queue[RELEASE]         = release_queue;
    assign source_valid[EXTENSION_ISSUE] = extension_issue_valid;
    assign source_queue[EXTENSION_ISSUE] = extension_issue_queue;
    assign source_valid[CACHED]          = cached_valid;
    assign source_queue[CACHED]          = cached_queue;
    assign source_valid[PICK]            = pick_valid;
    assign source_queue[PICK]            = pick_queue;

    // Sources that register their own predecodes pass them in.
    for (genvar k = 0; k < SOURCES; k++) begin : g_predecode
        if (k == NOTICE) begin : g_notice
            assign select_high[k] = notice_high;
            assign select_low[k]  = notice_low;
        end else if (k == DEQUEUE) begin : g_dequeue
            assign select_high[k] = dequeue_high;
            assign select_low[k]  = dequeue_low;
        end else if (k == COMMIT) begin : g_commit
            assign select_high[k] = {16{commit_valid}} & commit_high;
            assign select_low[k]  = commit_low;
        end else if (k == ISSUE) begin : g_issue
            assign select_high[k] = issue_high;
            assign select_low[k]  = issue_low;
        end else begin : g_decoded
            assign select_high[k] = {16{source_valid[k]}} & (16'd1 << source_queue[k][7:4]);
            assign select_low[k]  = 16'd1 << source_queue[k][3:0];
        end
    end

    // ENTRIES
    for (genvar i = 0; i < 256; i++) begin : g_entry
        dqp_queue_entry u_entry (
            .clk                    (clk),
            .rst                    (row_reset[i/16]),
            .scan_enable            (scan_enable),
            .dequeue_select         (select_high[DEQUEUE][i/16] && select_low[DEQUEUE][i%16]),
            .dequeue_remove         (dequeue_remove),
            .notice_select          (select_high[NOTICE][i/16] && select_low[NOTICE][i%16]),
            .notice_bind            (notice_bind),
            .bind_select            (select_high[BIND][i/16] && select_low[BIND][i%16]),
            .bind_fire              (bind_fire),
            .release_select         (select_high[RELEASE][i/16] && select_low[RELEASE][i%16]),
            .issue_select           (select_high[ISSUE][i/16] && select_low[ISSUE][i%16]),
            .notice_count           (notice_write_count),
            .issue_count            (issue_write_count),
            .extension_issue_select (select_high[EXTENSION_ISSUE][i/16] && select_low[EXTENSION_ISSUE][i%16]),
            .extension_issue_fire   (extension_issue_fire),
            .commit_select          (select_high[COMMIT][i/16] && select_low[COMMIT][i%16]),
            .commit_extension       (commit_extension),
            .commit_last            (commit_last),
            .commit_unbind          (commit_unbind),
            .cached_select          (select_high[CACHED][i/16] && select_low[CACHED][i%16]),
            .pick_select            (select_high[PICK][i/16] && select_low[PICK][i%16]),
            .pick_fire              (pick_fire),
            .hit                    (hit[i]),
            .empty                  (empty[i]),
            .head_extension         (head_extension[i]),
            .head_slot              (head_slot[i]),
            .tail_slot              (tail_slot[i]),
            .rewrite                (rewrite[i]),
            .space_one              (space_one[i]),
            .space_two              (space_two[i]),
            .dram_count             (dram_count[i]),
            .fill_zero              (fill_zero[i]),
            .eligible               (eligible[i]),
            .pending                (pending[i])
        );
    end

    // READS
    // Every read is an AND-OR through the registered predecodes. Slot s of queue q lies in
    // bank (s + q) mod 4, which each entry adds for itself.
    for (genvar i = 0; i < 256; i++) begin : g_view
        assign head_bank[i]    = head_slot[i] + 2'(i % 4);
        assign count_two[i]    = {space_two[i], dram_count[i]};
        assign count_one[i]    = {space_one[i], dram_count[i]};
        assign dequeue_view[i] = {hit[i], empty[i], head_extension[i], head_bank[i],
                                  {4{hit[i]}} & (4'd1 << head_bank[i])};
    end

    dqp_select_read #(.WIDTH(13)) u_notice_read (
        .high        (notice_read_high),
        .low         (notice_read_low),
        .data        (count_two),
        .value       ({notice_read_space_two, notice_read_count}),
        .group_value ()
    );

    dqp_select_read #(.WIDTH(13)) u_candidate_read (
        .high        (candidate_high),
        .low         (candidate_low),
        .data        (count_one),
        .value       ({candidate_space_one, candidate_count}),
        .group_value ()
    );

    // The bank is also read as a one-hot use of the banks, so the line cache's arbitration
    // needs no compare.
    dqp_select_read #(.WIDTH(9)) u_dequeue_read (
        .high        (dequeue_high),
        .low         (dequeue_low),
        .data        (dequeue_view),
        .value       ({dequeue_hit, dequeue_stored_empty, dequeue_extension, dequeue_bank, dequeue_use}),
        .group_value (dequeue_group)
    );

    // WRITE CONFLICT
    // The retire write's bank is known early in the cycle, so each group of 16 compares it with
    // its own bank use, and only one bit crosses the groups. It equals |(write_target & dequeue_use).
    for (genvar j = 0; j < 16; j++) begin : g_conflict
        assign group_conflict[j] = |(dequeue_group[j][3:0] & write_target);
    end

    assign dequeue_conflict = |(dequeue_high & group_conflict);

    dqp_select_read #(.WIDTH(1)) u_commit_read (
        .high        (commit_high),
        .low         (commit_low),
        .data        (fill_zero),
        .value       (commit_fill_zero),
        .group_value ()
    );

    dqp_select_read #(.WIDTH(1)) u_retire_read (
        .high        (retire_high),
        .low         (retire_low),
        .data        (space_one),
        .value       (retire_space_one),
        .group_value ()
    );

    // DRAM COUNT UPDATE
    // A notice and a read of the same queue never write in one cycle, so each has its own bus.
    assign notice_write_count = bus_reset ? 12'd0 : notice_count;
    assign issue_write_count  = bus_reset ? 12'd0 : issue_count;

    // READ PORTS
    // A notice in N2 has been counted, though its count is written only at the end of the cycle.
    assign dequeue_empty     = dequeue_stored_empty && !(notice_valid && notice_queue == dequeue_queue);

    assign retire_tail       = tail_slot[retire_queue];
    assign retire_rewrite    = rewrite[retire_queue];

    assign pick_bank         = head_slot[pick_queue] - 2'd1 + pick_queue[1:0];

endmodule
