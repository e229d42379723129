// Queue table: 256 queue entries in flops with one read port for each unit that looks up a queue.
module dqp_queue_table (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_enable,

    // dequeue or peek in D0
    input  logic         dequeue_valid,
    input  logic [7:0]   dequeue_queue,
    input  logic         dequeue_remove,
    output logic         dequeue_hit,
    output logic         dequeue_empty,
    output logic         dequeue_extension,
    output logic [1:0]   dequeue_bank,

    // notice count and direct bind
    input  logic         notice_valid,
    input  logic [7:0]   notice_queue,
    input  logic         notice_bind,
    output logic         notice_dram_zero,
    output logic         notice_space_two,

    // scheduler bind
    input  logic         bind_valid,
    input  logic [7:0]   bind_queue,
    input  logic         bind_fire,

    // walker unbind after its write-back
    input  logic         release_valid,
    input  logic [7:0]   release_queue,

    // list read candidate
    input  logic         issue_valid,
    input  logic [7:0]   issue_queue,
    input  logic         issue_fire,
    output logic         issue_space_one,
    output logic         issue_dram_one,

    // extension read candidate
    input  logic         extension_issue_valid,
    input  logic [7:0]   extension_issue_queue,
    input  logic         extension_issue_fire,

    // retire lookup
    input  logic [7:0]   retire_queue,
    output logic [1:0]   retire_tail,
    output logic         retire_rewrite,

    // retire commit
    input  logic         commit_valid,
    input  logic [7:0]   commit_queue,
    input  logic         commit_extension,
    input  logic         commit_last,
    input  logic         commit_unbind,
    output logic         commit_fill_zero,
    output logic         commit_space_one,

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
    logic [11:0]  notice_current;
    logic [11:0]  issue_current;
    logic [11:0]  notice_count;
    logic [11:0]  issue_count;
    logic [255:0] fill_zero;

    // SELECT PREDECODE
    assign source_valid[DEQUEUE]         = dequeue_valid;
    assign source_queue[DEQUEUE]         = dequeue_queue;
    assign source_valid[NOTICE]          = notice_valid;
    assign source_queue[NOTICE]          = notice_queue;
    assign source_valid[BIND]            = bind_valid;
    assign source_queue[BIND]            = bind_queue;
    assign source_valid[RELEASE]         = release_valid;
    assign source_queue[RELEASE]         = release_queue;
    assign source_valid[ISSUE]           = issue_valid;
    assign source_queue[ISSUE]           = issue_queue;
    assign source_valid[EXTENSION_ISSUE] = extension_issue_valid;
    assign source_queue[EXTENSION_ISSUE] = extension_issue_queue;
    assign source_valid[COMMIT]          = commit_valid;
    assign source_queue[COMMIT]          = commit_queue;
    assign source_valid[CACHED]          = cached_valid;
    assign source_queue[CACHED]          = cached_queue;
    assign source_valid[PICK]            = pick_valid;
    assign source_queue[PICK]            = pick_queue;

    for (genvar k = 0; k < SOURCES; k++) begin : g_predecode
        assign select_high[k] = {16{source_valid[k]}} & (16'd1 << source_queue[k][7:4]);
        assign select_low[k]  = 16'd1 << source_queue[k][3:0];
    end

    // ENTRIES
    for (genvar i = 0; i < 256; i++) begin : g_entry
        dqp_queue_entry u_entry (
            .clk                    (clk),
            .rst                    (rst),
            .scan_enable            (scan_enable),
            .dequeue_select         (select_high[DEQUEUE][i/16] && select_low[DEQUEUE][i%16]),
            .dequeue_remove         (dequeue_remove),
            .notice_select          (select_high[NOTICE][i/16] && select_low[NOTICE][i%16]),
            .notice_bind            (notice_bind),
            .bind_select            (select_high[BIND][i/16] && select_low[BIND][i%16]),
            .bind_fire              (bind_fire),
            .release_select         (select_high[RELEASE][i/16] && select_low[RELEASE][i%16]),
            .issue_select           (select_high[ISSUE][i/16] && select_low[ISSUE][i%16]),
            .issue_fire             (issue_fire),
            .notice_count           (notice_count),
            .issue_count            (issue_count),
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

    // DRAM COUNT UPDATE
    // A notice and a read of the same queue never meet in one cycle, so each has its own bus.
    assign notice_current = dram_count[notice_queue];
    assign issue_current  = dram_count[issue_queue];
    assign notice_count   = rst ? 12'd0 : notice_current + 12'd1;
    assign issue_count    = rst ? 12'd0 : issue_current - {11'd0, issue_fire};

    // READ PORTS
    assign dequeue_hit       = hit[dequeue_queue];
    assign dequeue_empty     = empty[dequeue_queue];
    assign dequeue_extension = head_extension[dequeue_queue];
    // Slot s of queue q lies in bank (s + q) mod 4. The old head slot stays reserved for
    // the extension tracker's link read.
    assign dequeue_bank      = head_slot[dequeue_queue] + dequeue_queue[1:0];

    assign notice_dram_zero  = (notice_current == 12'd0);
    assign notice_space_two  = space_two[notice_queue];

    assign issue_space_one   = space_one[issue_queue];
    assign issue_dram_one    = (issue_current == 12'd1);

    assign retire_tail       = tail_slot[retire_queue];
    assign retire_rewrite    = rewrite[retire_queue];

    assign commit_fill_zero  = fill_zero[commit_queue];
    assign commit_space_one  = space_one[commit_queue];

    assign pick_bank         = head_slot[pick_queue] - 2'd1 + pick_queue[1:0];

endmodule
