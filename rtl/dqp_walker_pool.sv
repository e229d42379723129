// Walker pool: the walkers with their binding, queue-state, read-candidate and return selects.
module dqp_walker_pool #(
    parameter int WALKERS = 16,
    localparam int WALKER_BITS = $clog2(WALKERS)
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_enable,

    // notice placement: owner search in N1, placement in N2
    input  logic [7:0]             notice_read_queue,
    input  logic                   notice_may_bind,
    input  logic [7:0]             notice_queue,
    input  logic [31:0]            notice_address,
    output logic                   notice_owner_found,
    output logic                   notice_free_found,
    input  logic                   notice_forward,
    input  logic                   notice_bind,

    // refill scheduler
    output logic                   schedule_free_found,
    input  logic                   schedule_bind,
    input  logic [7:0]             schedule_queue,

    // queue state port
    output logic                   fetch_request,
    output logic [7:0]             fetch_queue,
    input  logic                   fetch_grant,
    output logic                   write_back_request,
    output logic [7:0]             write_back_queue,
    output logic [31:0]            write_back_address,
    input  logic                   write_back_grant,
    input  logic [31:0]            queue_state_data,
    output logic                   release_valid,
    output logic [7:0]             release_queue,

    // notices in flight, for the candidate's count
    input  logic                   notice_read_valid,
    input  logic                   notice_valid,
    input  logic [11:0]            notice_count,

    // read candidate: table read in C1, request from C2
    output logic [15:0]            candidate_high,
    output logic [15:0]            candidate_low,
    input  logic [11:0]            candidate_count,
    input  logic                   candidate_space_one,
    output logic [31:0]            candidate_address,
    output logic                   walker_request,
    output logic [7:0]             request_queue,

    // DRAM count and in-flight mark of the granted read, written one cycle after the grant
    output logic                   issue_update_valid,
    output logic [7:0]             issue_update_queue,
    output logic [15:0]            issue_update_high,
    output logic [15:0]            issue_update_low,
    output logic [11:0]            issue_update_count,
    input  logic                   walker_grant,
    input  logic [7:0]             grant_tag,

    // returns
    input  logic [7:0]             return_tag,
    output logic                   return_found,
    output logic [WALKER_BITS-1:0] return_walker,
    output logic [7:0]             return_queue,
    output logic [31:0]            return_address,
    output logic                   return_last,
    input  logic                   return_taken,
    input  logic [31:0]            return_link,

    // reorder buffer
    input  logic                   rob_store,
    input  logic [WALKERS-1:0]     rob_store_select,
    output logic                   rob_waiting,
    output logic [WALKER_BITS-1:0] rob_walker,
    output logic [7:0]             rob_tag,
    output logic [7:0]             rob_queue,
    output logic [31:0]            rob_address,
    output logic                   rob_last,
    input  logic                   rob_take,

    // retire commit
    input  logic                   commit_valid,
    input  logic [WALKERS-1:0]     commit_select,
    input  logic                   commit_space,
    output logic                   commit_unbind,

    // the word that tried its bank in the last cycle, for an early read candidate
    input  logic                   attempt_valid,
    input  logic [WALKERS-1:0]     attempt_select,
    input  logic                   attempt_space
);

    logic [WALKERS-1:0]   free;
    logic [WALKERS-1:0]   wants_fetch;
    logic [WALKERS-1:0]   wants_write_back;
    logic [WALKERS-1:0]   ready;
    logic [WALKERS-1:0]   waiting;
    logic [WALKERS-1:0]   staying;
    logic [WALKERS-1:0]   in_rob;
    logic [WALKERS-1:0]   unbind;
    logic [7:0]           queue   [WALKERS];
    logic [31:0]          address [WALKERS];
    logic [31:0]          read_address [WALKERS];
    logic [7:0]           tag     [WALKERS];
    logic [WALKERS-1:0]   last;

    logic [WALKERS-1:0]   owner_match;
    logic                 owner_found;
    logic [WALKER_BITS-1:0] owner_search_index;
    logic [WALKER_BITS-1:0] owner_index;
    logic [WALKER_BITS-1:0] free_low_index;
    logic [WALKERS-1:0]   free_reversed;
    logic                 free_high_found;
    logic [WALKER_BITS-1:0] free_high_reversed;
    logic [WALKER_BITS-1:0] free_high_index;

    logic                 fetch_found;
    logic [WALKER_BITS-1:0] fetch_index;
    logic                 write_back_found;
    logic [WALKER_BITS-1:0] write_back_index;
    logic [2:0]           fetch_stage;
    logic [WALKER_BITS-1:0] fetch_stage_walker [3];

    logic                 ready_found;
    logic [WALKER_BITS-1:0] ready_index;
    logic                 candidate_valid;       // C1
    logic                 candidate_early;       // taken ahead of its commit, which comes now
    logic                 candidate_live;
    logic                 ready_early;
    logic [WALKER_BITS-1:0] candidate_walker;
    logic [7:0]           candidate_queue;
    logic [31:0]          candidate_read_address;
    logic                 candidate_leaves;
    logic [11:0]          candidate_current;
    logic                 request_valid;         // C2
    logic [WALKER_BITS-1:0] request_walker;
    logic [15:0]          request_high;
    logic [15:0]          request_low;
    logic                 request_room;
    logic                 request_last;
    logic [11:0]          request_count;
    logic                 request_notice;        // a notice of this queue writes its count now
    logic                 request_release;
    logic                 request_leaves;
    logic                 notice_read_on_candidate;
    logic                 notice_read_on_request;

    logic [WALKERS-1:0]   return_match;
    logic                 rob_stored;
    logic [WALKERS-1:0]   rob_stored_select;

    // WALKERS
    for (genvar w = 0; w < WALKERS; w++) begin : g_walker
        dqp_walker u_walker (
            .clk              (clk),
            .rst              (rst),
            .scan_enable      (scan_enable),
            .bind_schedule    (schedule_bind && free_high_index == WALKER_BITS'(w)),
            .bind_notice      (notice_bind && free_low_index == WALKER_BITS'(w)),
            .bind_queue       ((notice_may_bind && free_low_index == WALKER_BITS'(w)) ?
                               notice_queue : schedule_queue),
            .bind_address     (notice_address),
            .fetch_grant      (fetch_grant && fetch_index == WALKER_BITS'(w)),
            .fetch_data_valid (fetch_stage[2] && fetch_stage_walker[2] == WALKER_BITS'(w)),
            .fetch_data       (queue_state_data),
            .write_back_grant (write_back_grant && write_back_index == WALKER_BITS'(w)),
            .select           (candidate_leaves && ready_found && ready_index == WALKER_BITS'(w)),
            .issue            (walker_grant && request_walker == WALKER_BITS'(w)),
            .issue_tag        (grant_tag),
            .issue_last       (request_last),
            .release_queue    (request_release && request_walker == WALKER_BITS'(w)),
            .return_capture   (return_taken && return_match[w]),
            .return_link      (return_link),
            .forward          (notice_forward && owner_index == WALKER_BITS'(w)),
            .forward_address  (notice_address),
            .rob_store        (rob_stored && rob_stored_select[w]),
            .rob_take         (rob_take && rob_walker == WALKER_BITS'(w)),
            .commit           (commit_valid && commit_select[w]),
            .commit_space     (commit_space),
            .attempt          (attempt_valid && attempt_select[w]),
            .attempt_space    (attempt_space),
            .commit_unbind    (unbind[w]),
            .free             (free[w]),
            .wants_fetch      (wants_fetch[w]),
            .wants_write_back (wants_write_back[w]),
            .ready            (ready[w]),
            .waiting          (waiting[w]),
            .staying          (staying[w]),
            .in_rob           (in_rob[w]),
            .queue            (queue[w]),
            .address          (address[w]),
            .read_address     (read_address[w]),
            .tag              (tag[w]),
            .last             (last[w])
        );

        assign owner_match[w]  = staying[w] && queue[w] == notice_read_queue;
        assign return_match[w] = waiting[w] && tag[w] == return_tag;
        assign free_reversed[w] = free[WALKERS-1-w];
    end

    // NOTICE AND SCHEDULER BINDS
    // The notice takes the lowest free walker and the scheduler the highest, so both can
    // bind in one cycle unless a single walker is free.
    dqp_find_first #(.WIDTH(WALKERS)) u_owner (
        .request (owner_match),
        .found   (owner_found),
        .index   (owner_search_index)
    );

    // The owner is searched in N1 among the walkers that stay bound into N2. No walker can
    // bind a queue whose count is zero in the meantime.
    always_ff @(posedge clk) begin
        notice_owner_found <= owner_found;
        owner_index        <= owner_search_index;
    end

    dqp_find_first #(.WIDTH(WALKERS)) u_free_low (
        .request (free),
        .found   (notice_free_found),
        .index   (free_low_index)
    );

    dqp_find_first #(.WIDTH(WALKERS)) u_free_high (
        .request (free_reversed),
        .found   (free_high_found),
        .index   (free_high_reversed)
    );

    assign free_high_index     = WALKER_BITS'(WALKERS - 1) - free_high_reversed;
    // The scheduler keeps off the notice's walker whenever the notice may bind, which leaves
    // the owner search out of the scheduler's path.
    assign schedule_free_found = free_high_found && !(notice_may_bind && free_low_index == free_high_index);

    // QUEUE STATE REQUESTS
    // This select and the read candidate and reorder buffer selects below serve
    // walkers that keep coming back, so each starts after the walker it served last.
    dqp_round_robin #(.WIDTH(WALKERS)) u_fetch (
        .clk     (clk),
        .rst     (rst),
        .request (wants_fetch),
        .take    (fetch_grant),
        .found   (fetch_found),
        .index   (fetch_index)
    );

    dqp_round_robin #(.WIDTH(WALKERS)) u_write_back (
        .clk     (clk),
        .rst     (rst),
        .request (wants_write_back),
        .take    (write_back_grant),
        .found   (write_back_found),
        .index   (write_back_index)
    );

    assign fetch_request      = fetch_found;
    assign fetch_queue        = queue[fetch_index];
    assign write_back_request = write_back_found;
    assign write_back_queue   = queue[write_back_index];
    assign write_back_address = address[write_back_index];

    // The queue-state word reaches its capture register three cycles after the grant.
    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_stage   <= '0;
            release_valid <= 1'b0;
        end else begin
            fetch_stage   <= {fetch_stage[1:0], fetch_grant};
            release_valid <= write_back_grant;
        end
    end

    always_ff @(posedge clk) begin
        fetch_stage_walker[0] <= fetch_index;
        fetch_stage_walker[1] <= fetch_stage_walker[0];
        fetch_stage_walker[2] <= fetch_stage_walker[1];
        release_queue         <= write_back_queue;
    end

    // READ CANDIDATE
    dqp_round_robin #(.WIDTH(WALKERS)) u_ready (
        .clk     (clk),
        .rst     (rst),
        .request (ready),
        .take    (candidate_leaves && ready_found),
        .found   (ready_found),
        .index   (ready_index)
    );

    // C1 holds the walker picked from the ready ones and reads its queue's room and DRAM
    // count. C2 requests the read with those values, so the grant does not wait for the
    // table. A walker's queue changes room only by a dequeue or an extension read while the
    // walker is a candidate, which adds room, so the room read in C1 stays valid. A walker
    // taken ahead of its commit reads it in the cycle of the commit, while the queue table
    // still counts the word in flight rather than cached: the same room. C1 drops such a
    // walker if the commit does not come.
    assign request_release  = request_valid && !request_room;
    assign request_leaves   = !request_valid || walker_grant || request_release;
    assign candidate_live   = candidate_valid && !(candidate_early && !commit_valid);
    assign candidate_leaves = !candidate_live || request_leaves;
    assign ready_early      = attempt_valid && |(attempt_select & (WALKERS'(1) << ready_index));

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_valid <= 1'b0;
            candidate_early <= 1'b0;
        end else if (candidate_leaves) begin
            candidate_valid <= ready_found;
            candidate_early <= ready_found && ready_early;
        end else begin
            candidate_early <= 1'b0;
        end
    end

    // The table read of an empty C1 is not used, so the predecode goes without a valid.
    always_ff @(posedge clk) begin
        if (candidate_leaves) begin
            candidate_walker       <= ready_index;
            candidate_queue        <= queue[ready_index];
            candidate_high         <= 16'd1 << queue[ready_index][7:4];
            candidate_low          <= 16'd1 << queue[ready_index][3:0];
            candidate_read_address <= read_address[ready_index];
        end
    end

    // A notice of the same queue in N2 writes its count at the end of this cycle.
    assign candidate_current = (notice_valid && notice_queue == candidate_queue) ? notice_count :
                               candidate_count;

    // The read waits while a notice of its queue writes its count (N2), and takes the new
    // count along. A notice in N1 allows for a read granted in the same cycle.
    assign notice_read_on_candidate = notice_read_valid && notice_read_queue == candidate_queue;
    assign notice_read_on_request   = notice_read_valid && notice_read_queue == request_queue;
    assign walker_request           = request_valid && request_room && !request_notice;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_valid  <= 1'b0;
            request_notice <= 1'b0;
        end else if (request_leaves) begin
            request_valid  <= candidate_live;
            request_notice <= notice_read_on_candidate;
        end else begin
            request_notice <= notice_read_on_request;
        end
    end

    always_ff @(posedge clk) begin
        if (request_leaves) begin
            request_walker    <= candidate_walker;
            request_high      <= candidate_high;
            request_queue     <= candidate_queue;
            request_low       <= candidate_low;
            request_room      <= candidate_space_one;
            request_last      <= (candidate_current == 12'd1);
            request_count     <= candidate_current;
            candidate_address <= candidate_read_address;
        end else if (request_notice) begin
            request_last      <= (notice_count == 12'd1);
            request_count     <= notice_count;
        end
    end

    // ISSUE UPDATE
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_update_valid <= 1'b0;
            issue_update_high  <= '0;
        end else begin
            issue_update_valid <= walker_grant;
            issue_update_high  <= walker_grant ? request_high : 16'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (walker_grant) begin
            issue_update_queue <= request_queue;
            issue_update_low   <= request_low;
            issue_update_count <= request_count - 12'd1;
        end
    end

    // RETURNS
    dqp_find_first #(.WIDTH(WALKERS)) u_return (
        .request (return_match),
        .found   (return_found),
        .index   (return_walker)
    );

    assign return_queue   = queue[return_walker];
    assign return_address = address[return_walker];
    assign return_last    = last[return_walker];

    // REORDER BUFFER
    // A walker is marked a cycle after its word is stored, which keeps the bank grant out of
    // the mark. The buffer takes the word at that same edge, so a read still follows the write.
    always_ff @(posedge clk) begin
        if (rst) begin
            rob_stored <= 1'b0;
        end else begin
            rob_stored <= rob_store;
        end
    end

    always_ff @(posedge clk) begin
        rob_stored_select <= rob_store_select;
    end

    dqp_round_robin #(.WIDTH(WALKERS)) u_rob (
        .clk     (clk),
        .rst     (rst),
        .request (in_rob),
        .take    (rob_take),
        .found   (rob_waiting),
        .index   (rob_walker)
    );

    assign rob_tag     = tag[rob_walker];
    assign rob_queue   = queue[rob_walker];
    assign rob_address = address[rob_walker];
    assign rob_last    = last[rob_walker];

    // COMMIT
    assign commit_unbind = |(unbind & commit_select);

endmodule
