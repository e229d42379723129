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

    logic [255:0] hit;
    logic [255:0] empty;
    logic [255:0] head_extension;
    logic [1:0]   head_bank     [256];
    logic [1:0]   reserved_bank [256];
    logic [1:0]   tail_slot     [256];
    logic [255:0] rewrite;
    logic [255:0] space_one;
    logic [255:0] space_two;
    logic [255:0] dram_zero;
    logic [255:0] dram_one;
    logic [255:0] fill_zero;

    // ENTRIES
    for (genvar i = 0; i < 256; i++) begin : g_entry
        dqp_queue_entry #(
            .QUEUE_LOW (2'(i))
        ) u_entry (
            .clk                    (clk),
            .rst                    (rst),
            .scan_enable            (scan_enable),
            .dequeue_select         (dequeue_valid && dequeue_queue == 8'(i)),
            .dequeue_remove         (dequeue_remove),
            .notice_select          (notice_valid && notice_queue == 8'(i)),
            .notice_bind            (notice_bind),
            .bind_select            (bind_valid && bind_queue == 8'(i)),
            .bind_fire              (bind_fire),
            .release_select         (release_valid && release_queue == 8'(i)),
            .issue_select           (issue_valid && issue_queue == 8'(i)),
            .issue_fire             (issue_fire),
            .extension_issue_select (extension_issue_valid && extension_issue_queue == 8'(i)),
            .extension_issue_fire   (extension_issue_fire),
            .commit_select          (commit_valid && commit_queue == 8'(i)),
            .commit_extension       (commit_extension),
            .commit_last            (commit_last),
            .commit_unbind          (commit_unbind),
            .cached_select          (cached_valid && cached_queue == 8'(i)),
            .pick_select            (pick_valid && pick_queue == 8'(i)),
            .pick_fire              (pick_fire),
            .hit                    (hit[i]),
            .empty                  (empty[i]),
            .head_extension         (head_extension[i]),
            .head_bank              (head_bank[i]),
            .reserved_bank          (reserved_bank[i]),
            .tail_slot              (tail_slot[i]),
            .rewrite                (rewrite[i]),
            .space_one              (space_one[i]),
            .space_two              (space_two[i]),
            .dram_zero              (dram_zero[i]),
            .dram_one               (dram_one[i]),
            .fill_zero              (fill_zero[i]),
            .eligible               (eligible[i]),
            .pending                (pending[i])
        );
    end

    // READ PORTS
    assign dequeue_hit       = hit[dequeue_queue];
    assign dequeue_empty     = empty[dequeue_queue];
    assign dequeue_extension = head_extension[dequeue_queue];
    assign dequeue_bank      = head_bank[dequeue_queue];

    assign notice_dram_zero  = dram_zero[notice_queue];
    assign notice_space_two  = space_two[notice_queue];

    assign issue_space_one   = space_one[issue_queue];
    assign issue_dram_one    = dram_one[issue_queue];

    assign retire_tail       = tail_slot[retire_queue];
    assign retire_rewrite    = rewrite[retire_queue];

    assign commit_fill_zero  = fill_zero[commit_queue];
    assign commit_space_one  = space_one[commit_queue];

    assign pick_bank         = reserved_bank[pick_queue];

endmodule
