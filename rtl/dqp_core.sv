// Core clock domain of the prefetcher: queue table, line cache, refill and the memory read side.
module dqp_core #(
    parameter int WALKERS = 16
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_enable,

    input  logic         deq_valid,
    output logic         deq_ready,
    input  logic [15:0]  deq_data,

    input  logic         ntc_valid,
    output logic         ntc_ready,
    input  logic [47:0]  ntc_data,

    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [255:0] rsp_data,

    input  logic         port_hold,
    output logic         ports_closed,

    output logic         rd_valid,
    input  logic         rd_ready,
    output logic [31:0]  rd_addr,
    output logic [7:0]   rd_tag,

    input  logic         rt_valid,
    output logic         rt_ready,
    input  logic [127:0] rt_data,
    input  logic [7:0]   rt_tag,

    input  logic         mem_reset_active,
    output logic         replay_busy,
    output logic [7:0]   events
);

    localparam int WALKER_BITS = $clog2(WALKERS);

    // command path
    logic [7:0]             lookup_queue;
    logic [15:0]            lookup_high;
    logic [15:0]            lookup_low;
    logic                   lookup_remove;
    logic                   lookup_hit;
    logic                   lookup_empty;
    logic                   lookup_extension;
    logic [1:0]             lookup_bank;
    logic [3:0]             lookup_use;
    logic                   command_valid;
    logic [1:0]             command_status;
    logic [5:0]             command_id;
    logic                   command_pointers;
    logic                   command_pair;
    logic                   dequeue_pointer_read;
    logic [127:0]           pair_data [2];
    logic [119:0]           pointer_data;

    // notices and binding
    logic                   notice_read_valid;
    logic [7:0]             notice_read_queue;
    logic [15:0]            notice_read_high;
    logic [15:0]            notice_read_low;
    logic [11:0]            notice_read_count;
    logic                   notice_read_space_two;
    logic                   notice_valid;
    logic [7:0]             notice_queue;
    logic [15:0]            notice_high;
    logic [15:0]            notice_low;
    logic [11:0]            notice_count;
    logic [31:0]            notice_address;
    logic                   notice_may_bind;
    logic                   notice_owner_found;
    logic                   notice_free_found;
    logic                   notice_forward;
    logic                   notice_bind;
    logic [255:0]           eligible;
    logic                   schedule_valid;
    logic [7:0]             schedule_queue;
    logic                   schedule_bind;
    logic                   schedule_free_found;

    // queue state port
    logic                   fetch_request;
    logic [7:0]             fetch_queue;
    logic                   fetch_grant;
    logic                   write_back_request;
    logic [7:0]             write_back_queue;
    logic [31:0]            write_back_address;
    logic                   write_back_grant;
    logic [31:0]            queue_state_data;
    logic                   release_valid;
    logic [7:0]             release_queue;

    // read issue
    logic [15:0]            candidate_high;
    logic [15:0]            candidate_low;
    logic [11:0]            candidate_count;
    logic                   candidate_space_one;
    logic [31:0]            candidate_address;
    logic                   issue_update_valid;
    logic [7:0]             issue_update_queue;
    logic [15:0]            issue_update_high;
    logic [15:0]            issue_update_low;
    logic [11:0]            issue_update_count;
    logic                   walker_request;
    logic [7:0]             request_queue;
    logic                   walker_grant;
    logic                   extension_candidate_valid;
    logic [7:0]             extension_candidate_queue;
    logic [31:0]            extension_candidate_address;
    logic                   extension_grant;
    logic [7:0]             grant_tag;
    logic                   read_sent;

    // extension tracker
    logic [255:0]           pending;
    logic                   pick_valid;
    logic [7:0]             pick_queue;
    logic [1:0]             pick_bank;
    logic                   pick_fire;
    logic                   handoff_push;
    logic                   handoff_space;
    logic                   extension_read_request;
    logic [1:0]             extension_read_bank;
    logic [7:0]             extension_read_queue;
    logic [3:0]             extension_read_owner;
    logic                   extension_read_granted;
    logic                   pointer_ready;
    logic                   pointer_write_request;
    logic [7:0]             pointer_write_queue;
    logic [119:0]           pointer_write_data;
    logic                   pointer_write_done;
    logic                   cached_valid;
    logic [7:0]             cached_queue;
    logic                   free_extension_valid;
    logic [7:0]             free_extension_tag;

    // returns and retire
    logic                   return_taken;
    logic [7:0]             lookup_tag;
    logic                   return_walker_found;
    logic [WALKER_BITS-1:0] return_walker;
    logic [7:0]             return_queue;
    logic [31:0]            return_address;
    logic                   return_last;
    logic                   return_extension_found;
    logic [3:0]             return_extension_entry;
    logic [31:0]            return_link;
    logic                   extension_capture;
    logic [3:0]             extension_capture_entry;
    logic [119:0]           extension_data;
    logic [7:0]             retire_queue;
    logic [1:0]             retire_tail;
    logic                   retire_rewrite;
    logic [15:0]            retire_high;
    logic [15:0]            retire_low;
    logic                   retire_space_one;
    logic                   write_request;
    logic [1:0]             write_bank;
    logic [3:0]             write_target;
    logic                   write_conflict;
    logic [7:0]             write_queue;
    logic [127:0]           write_data;
    logic                   write_commit;
    logic                   write_refused;
    logic                   write_committed;
    logic                   rewrite_read_request;
    logic [1:0]             rewrite_read_bank;
    logic [7:0]             rewrite_read_queue;
    logic                   rewrite_read_granted;
    logic                   side_valid_a;
    logic                   side_valid_b;
    logic [3:0]             side_owner;
    logic [127:0]           side_data;
    logic                   rob_store;
    logic [WALKERS-1:0]     rob_store_select;
    logic                   rob_waiting;
    logic [WALKER_BITS-1:0] rob_walker;
    logic [7:0]             rob_tag;
    logic [7:0]             rob_queue;
    logic [31:0]            rob_address;
    logic                   rob_last;
    logic                   rob_take;
    logic                   commit_valid;
    logic [WALKERS-1:0]     commit_select;
    logic [7:0]             commit_queue;
    logic [15:0]            commit_high;
    logic [15:0]            commit_low;
    logic [7:0]             commit_tag;
    logic [31:0]            commit_address;
    logic                   commit_last;
    logic                   commit_extension;
    logic                   commit_unbind;
    logic                   commit_fill_zero;
    logic                   commit_space;
    logic                   attempt_valid;
    logic [WALKERS-1:0]     attempt_select;
    logic                   attempt_space;

    // unit resets
    logic                   command_reset;
    logic                   cache_reset;
    logic                   response_reset;
    logic                   notice_reset;
    logic                   refill_reset;
    logic                   walker_reset;
    logic                   tracker_reset;
    logic                   issue_reset;
    logic                   reorder_reset;

    // event registers
    logic [3:0]             event_stage;
    logic                   status_valid;
    logic [1:0]             status_stage;

    // RESET DISTRIBUTION
    // Every unit takes its own registered copy of rst, so no single flop drives the whole core.
    // The copies are kept apart through synthesis. The queue table makes its own copies, and the
    // ports take rst itself, so each port closes on the edge on which its logic enters reset.
    (* keep *)
    always_ff @(posedge clk) begin
        command_reset  <= rst;
        cache_reset    <= rst;
        response_reset <= rst;
        notice_reset   <= rst;
        refill_reset   <= rst;
        walker_reset   <= rst;
        tracker_reset  <= rst;
        issue_reset    <= rst;
        reorder_reset  <= rst;
    end

    // COMMAND INTAKE
    dqp_command_intake u_command_intake (
        .clk                  (clk),
        .rst                  (command_reset),
        .deq_valid            (deq_valid),
        .deq_ready            (deq_ready),
        .deq_data             (deq_data),
        .lookup_queue         (lookup_queue),
        .lookup_high          (lookup_high),
        .lookup_low           (lookup_low),
        .lookup_remove        (lookup_remove),
        .lookup_hit           (lookup_hit),
        .lookup_empty         (lookup_empty),
        .lookup_extension     (lookup_extension),
        .lookup_bank          (lookup_bank),
        .command_valid        (command_valid),
        .command_status       (command_status),
        .command_id           (command_id),
        .command_pointers     (command_pointers),
        .command_pair         (command_pair),
        .dequeue_pointer_read (dequeue_pointer_read)
    );

    // QUEUE TABLE
    dqp_queue_table u_queue_table (
        .clk                   (clk),
        .rst                   (rst),
        .scan_enable           (scan_enable),
        .dequeue_queue         (lookup_queue),
        .dequeue_high          (lookup_high),
        .dequeue_low           (lookup_low),
        .dequeue_remove        (lookup_remove),
        .dequeue_hit           (lookup_hit),
        .dequeue_empty         (lookup_empty),
        .dequeue_extension     (lookup_extension),
        .dequeue_bank          (lookup_bank),
        .dequeue_use           (lookup_use),
        .write_target          (write_target),
        .dequeue_conflict      (write_conflict),
        .notice_read_high      (notice_read_high),
        .notice_read_low       (notice_read_low),
        .notice_read_count     (notice_read_count),
        .notice_read_space_two (notice_read_space_two),
        .notice_valid          (notice_valid),
        .notice_queue          (notice_queue),
        .notice_high           (notice_high),
        .notice_low            (notice_low),
        .notice_count          (notice_count),
        .notice_bind           (notice_bind),
        .bind_valid            (schedule_valid),
        .bind_queue            (schedule_queue),
        .bind_fire             (schedule_bind),
        .release_valid         (release_valid),
        .release_queue         (release_queue),
        .candidate_high        (candidate_high),
        .candidate_low         (candidate_low),
        .candidate_count       (candidate_count),
        .candidate_space_one   (candidate_space_one),
        .issue_high            (issue_update_high),
        .issue_low             (issue_update_low),
        .issue_count           (issue_update_count),
        .extension_issue_valid (extension_candidate_valid),
        .extension_issue_queue (extension_candidate_queue),
        .extension_issue_fire  (extension_grant),
        .retire_queue          (retire_queue),
        .retire_tail           (retire_tail),
        .retire_rewrite        (retire_rewrite),
        .retire_high           (retire_high),
        .retire_low            (retire_low),
        .retire_space_one      (retire_space_one),
        .commit_valid          (commit_valid),
        .commit_high           (commit_high),
        .commit_low            (commit_low),
        .commit_extension      (commit_extension),
        .commit_last           (commit_last),
        .commit_unbind         (commit_unbind),
        .commit_fill_zero      (commit_fill_zero),
        .cached_valid          (cached_valid),
        .cached_queue          (cached_queue),
        .pick_valid            (pick_valid),
        .pick_queue            (pick_queue),
        .pick_fire             (pick_fire),
        .pick_bank             (pick_bank),
        .eligible              (eligible),
        .pending               (pending)
    );

    // LINE CACHE
    // The retire write's bank goes to the queue table too, which folds it into the dequeue read.
    assign write_target = {4{write_request}} & (4'd1 << write_bank);

    dqp_line_cache u_line_cache (
        .clk                   (clk),
        .rst                   (cache_reset),
        .scan_enable           (scan_enable),
        .dequeue_use           (lookup_use),
        .dequeue_queue         (lookup_queue),
        .dequeue_pointer_read  (dequeue_pointer_read),
        .dequeue_conflict      (write_conflict),
        .write_request         (write_request),
        .write_bank            (write_bank),
        .write_queue           (write_queue),
        .write_data            (write_data),
        .write_commit          (write_commit),
        .write_refused         (write_refused),
        .write_committed       (write_committed),
        .read_a_request        (rewrite_read_request),
        .read_a_bank           (rewrite_read_bank),
        .read_a_queue          (rewrite_read_queue),
        .read_a_granted        (rewrite_read_granted),
        .read_b_request        (extension_read_request),
        .read_b_bank           (extension_read_bank),
        .read_b_queue          (extension_read_queue),
        .read_b_owner          (extension_read_owner),
        .read_b_granted        (extension_read_granted),
        .side_valid_a          (side_valid_a),
        .side_valid_b          (side_valid_b),
        .side_owner            (side_owner),
        .side_data             (side_data),
        .pointer_write_request (pointer_write_request),
        .pointer_write_queue   (pointer_write_queue),
        .pointer_write_data    (pointer_write_data),
        .pointer_write_done    (pointer_write_done),
        .pair_data             (pair_data),
        .pointer_data          (pointer_data)
    );

    // RESPONSE
    dqp_response u_response (
        .clk              (clk),
        .rst              (response_reset),
        .port_rst         (rst),
        .scan_enable      (scan_enable),
        .port_hold        (port_hold),
        .deq_valid        (deq_valid),
        .deq_ready        (deq_ready),
        .ntc_ready        (ntc_ready),
        .ports_closed     (ports_closed),
        .command_valid    (command_valid),
        .command_status   (command_status),
        .command_id       (command_id),
        .command_pointers (command_pointers),
        .command_pair     (command_pair),
        .pair_data        (pair_data),
        .pointer_data     (pointer_data),
        .rsp_valid        (rsp_valid),
        .rsp_ready        (rsp_ready),
        .rsp_data         (rsp_data)
    );

    // NOTICE INTAKE
    dqp_notice_intake u_notice_intake (
        .clk                (clk),
        .rst                (notice_reset),
        .port_rst           (rst),
        .port_hold          (port_hold),
        .ntc_valid          (ntc_valid),
        .ntc_ready          (ntc_ready),
        .ntc_data           (ntc_data),
        .read_valid         (notice_read_valid),
        .read_queue         (notice_read_queue),
        .read_high          (notice_read_high),
        .read_low           (notice_read_low),
        .read_count         (notice_read_count),
        .read_space_two     (notice_read_space_two),
        .issue_grant        (walker_grant),
        .issue_queue        (request_queue),
        .issue_update_valid (issue_update_valid),
        .issue_update_queue (issue_update_queue),
        .issue_update_count (issue_update_count),
        .notice_valid       (notice_valid),
        .notice_queue       (notice_queue),
        .notice_high        (notice_high),
        .notice_low         (notice_low),
        .notice_count       (notice_count),
        .notice_address     (notice_address),
        .notice_may_bind    (notice_may_bind),
        .owner_found        (notice_owner_found),
        .free_found         (notice_free_found),
        .notice_forward     (notice_forward),
        .notice_bind        (notice_bind),
        .fetch_request      (fetch_request),
        .fetch_queue        (fetch_queue),
        .fetch_grant        (fetch_grant),
        .write_back_request (write_back_request),
        .write_back_queue   (write_back_queue),
        .write_back_address (write_back_address),
        .write_back_grant   (write_back_grant),
        .queue_state_data   (queue_state_data)
    );

    // REFILL SCHEDULER
    dqp_refill_scheduler u_refill_scheduler (
        .clk        (clk),
        .rst        (refill_reset),
        .eligible   (eligible),
        .free_found (schedule_free_found),
        .pick_valid (schedule_valid),
        .pick_queue (schedule_queue),
        .bind_fire  (schedule_bind)
    );

    // WALKERS
    dqp_walker_pool #(
        .WALKERS (WALKERS)
    ) u_walker_pool (
        .clk                   (clk),
        .rst                   (walker_reset),
        .scan_enable           (scan_enable),
        .notice_read_queue     (notice_read_queue),
        .notice_may_bind       (notice_may_bind),
        .notice_queue          (notice_queue),
        .notice_address        (notice_address),
        .notice_owner_found    (notice_owner_found),
        .notice_free_found     (notice_free_found),
        .notice_forward        (notice_forward),
        .notice_bind           (notice_bind),
        .schedule_free_found   (schedule_free_found),
        .schedule_bind         (schedule_bind),
        .schedule_queue        (schedule_queue),
        .fetch_request         (fetch_request),
        .fetch_queue           (fetch_queue),
        .fetch_grant           (fetch_grant),
        .write_back_request    (write_back_request),
        .write_back_queue      (write_back_queue),
        .write_back_address    (write_back_address),
        .write_back_grant      (write_back_grant),
        .queue_state_data      (queue_state_data),
        .release_valid         (release_valid),
        .release_queue         (release_queue),
        .notice_read_valid     (notice_read_valid),
        .notice_valid          (notice_valid),
        .notice_count          (notice_count),
        .candidate_high        (candidate_high),
        .candidate_low         (candidate_low),
        .candidate_count       (candidate_count),
        .candidate_space_one   (candidate_space_one),
        .candidate_address     (candidate_address),
        .walker_request        (walker_request),
        .request_queue         (request_queue),
        .issue_update_valid    (issue_update_valid),
        .issue_update_queue    (issue_update_queue),
        .issue_update_high     (issue_update_high),
        .issue_update_low      (issue_update_low),
        .issue_update_count    (issue_update_count),
        .walker_grant          (walker_grant),
        .grant_tag             (grant_tag),
        .return_tag            (lookup_tag),
        .return_found          (return_walker_found),
        .return_walker         (return_walker),
        .return_queue          (return_queue),
        .return_address        (return_address),
        .return_last           (return_last),
        .return_taken          (return_taken),
        .return_link           (return_link),
        .rob_store             (rob_store),
        .rob_store_select      (rob_store_select),
        .rob_waiting           (rob_waiting),
        .rob_walker            (rob_walker),
        .rob_tag               (rob_tag),
        .rob_queue             (rob_queue),
        .rob_address           (rob_address),
        .rob_last              (rob_last),
        .rob_take              (rob_take),
        .commit_valid          (commit_valid),
        .commit_select         (commit_select),
        .commit_space          (commit_space),
        .commit_unbind         (commit_unbind),
        .attempt_valid         (attempt_valid),
        .attempt_select        (attempt_select),
        .attempt_space         (attempt_space)
    );

    // EXTENSION TRACKER
    assign handoff_push = commit_valid && commit_extension && commit_fill_zero;

    dqp_extension_tracker u_extension_tracker (
        .clk                   (clk),
        .rst                   (tracker_reset),
        .scan_enable           (scan_enable),
        .pending               (pending),
        .pick_valid            (pick_valid),
        .pick_queue            (pick_queue),
        .pick_bank             (pick_bank),
        .pick_fire             (pick_fire),
        .handoff_push          (handoff_push),
        .handoff_queue         (commit_queue),
        .handoff_address       (commit_address + 32'd1),
        .handoff_space         (handoff_space),
        .read_request          (extension_read_request),
        .read_bank             (extension_read_bank),
        .read_queue            (extension_read_queue),
        .read_owner            (extension_read_owner),
        .read_granted          (extension_read_granted),
        .side_valid            (side_valid_b),
        .side_owner            (side_owner),
        .side_link             (side_data[79:48]),
        .candidate_valid       (extension_candidate_valid),
        .candidate_queue       (extension_candidate_queue),
        .candidate_address     (extension_candidate_address),
        .extension_grant       (extension_grant),
        .grant_tag             (grant_tag),
        .return_tag            (lookup_tag),
        .return_found          (return_extension_found),
        .return_entry          (return_extension_entry),
        .pointer_ready         (pointer_ready),
        .return_capture        (extension_capture),
        .return_capture_entry  (extension_capture_entry),
        .return_data           (extension_data),
        .pointer_write_request (pointer_write_request),
        .pointer_write_queue   (pointer_write_queue),
        .pointer_write_data    (pointer_write_data),
        .pointer_write_done    (pointer_write_done),
        .cached_valid          (cached_valid),
        .cached_queue          (cached_queue),
        .free_tag_valid        (free_extension_valid),
        .free_tag              (free_extension_tag)
    );

    // READ ISSUE
    dqp_read_issue u_read_issue (
        .clk                  (clk),
        .rst                  (issue_reset),
        .mem_reset_active     (mem_reset_active),
        .replay_busy          (replay_busy),
        .extension_request    (extension_candidate_valid),
        .extension_address    (extension_candidate_address),
        .extension_grant      (extension_grant),
        .walker_request       (walker_request),
        .walker_address       (candidate_address),
        .walker_grant         (walker_grant),
        .grant_tag            (grant_tag),
        .free_list_valid      (commit_valid),
        .free_list_tag        (commit_tag),
        .free_extension_valid (free_extension_valid),
        .free_extension_tag   (free_extension_tag),
        .returned_valid       (return_taken),
        .returned_tag         (rt_tag),
        .rd_valid             (rd_valid),
        .rd_ready             (rd_ready),
        .rd_addr              (rd_addr),
        .rd_tag               (rd_tag),
        .read_sent            (read_sent)
    );

    // REORDER AND RETIRE
    dqp_reorder #(
        .WALKERS (WALKERS)
    ) u_reorder (
        .clk                     (clk),
        .rst                     (reorder_reset),
        .scan_enable             (scan_enable),
        .rt_valid                (rt_valid),
        .rt_ready                (rt_ready),
        .rt_data                 (rt_data),
        .rt_tag                  (rt_tag),
        .return_taken            (return_taken),
        .lookup_tag              (lookup_tag),
        .walker_found            (return_walker_found),
        .walker_index            (return_walker),
        .walker_queue            (return_queue),
        .walker_address          (return_address),
        .walker_last             (return_last),
        .extension_found         (return_extension_found),
        .extension_entry         (return_extension_entry),
        .return_link             (return_link),
        .pointer_ready           (pointer_ready),
        .extension_capture       (extension_capture),
        .extension_capture_entry (extension_capture_entry),
        .extension_data          (extension_data),
        .retire_queue            (retire_queue),
        .retire_tail             (retire_tail),
        .retire_rewrite          (retire_rewrite),
        .retire_high             (retire_high),
        .retire_low              (retire_low),
        .retire_space_one        (retire_space_one),
        .handoff_space           (handoff_space),
        .write_request           (write_request),
        .write_bank              (write_bank),
        .write_queue             (write_queue),
        .write_data              (write_data),
        .write_commit            (write_commit),
        .write_refused           (write_refused),
        .write_committed         (write_committed),
        .read_request            (rewrite_read_request),
        .read_bank               (rewrite_read_bank),
        .read_queue              (rewrite_read_queue),
        .read_granted            (rewrite_read_granted),
        .side_valid              (side_valid_a),
        .side_data               (side_data),
        .rob_store               (rob_store),
        .rob_store_select        (rob_store_select),
        .rob_waiting             (rob_waiting),
        .rob_walker              (rob_walker),
        .rob_tag                 (rob_tag),
        .rob_queue               (rob_queue),
        .rob_address             (rob_address),
        .rob_last                (rob_last),
        .rob_take                (rob_take),
        .commit_valid            (commit_valid),
        .commit_select           (commit_select),
        .commit_queue            (commit_queue),
        .commit_high             (commit_high),
        .commit_low              (commit_low),
        .commit_space            (commit_space),
        .commit_tag              (commit_tag),
        .commit_address          (commit_address),
        .commit_last             (commit_last),
        .commit_extension        (commit_extension),
        .attempt_valid           (attempt_valid),
        .attempt_select          (attempt_select),
        .attempt_space           (attempt_space)
    );

    // EVENTS
    // Every event bit passes two registers, so the status decode stays out of the D1 cycle.
    always_ff @(posedge clk) begin
        if (command_reset) begin
            event_stage    <= '0;
            status_valid   <= 1'b0;
            status_stage   <= '0;
            events         <= '0;
        end else begin
            event_stage[0] <= deq_valid && deq_ready;
            event_stage[1] <= ntc_valid && ntc_ready;
            event_stage[2] <= read_sent;
            event_stage[3] <= return_taken;
            status_valid   <= command_valid;
            status_stage   <= command_status;
            events[0]      <= event_stage[0];
            events[1]      <= status_valid && status_stage == 2'd0;
            events[2]      <= status_valid && status_stage == 2'd1;
            events[3]      <= status_valid && status_stage == 2'd2;
            events[4]      <= status_valid && status_stage == 2'd3;
            events[7:5]    <= event_stage[3:1];
        end
    end

endmodule
