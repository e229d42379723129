// Walker pool: the walkers with their binding, queue-state, read-candidate and return selects.
module dqp_walker_pool #(
    parameter int WALKERS = 16,
    localparam int WALKER_BITS = $clog2(WALKERS)
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_enable,

    // notice placement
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

    // read candidate
    output logic                   candidate_valid,
    output logic [7:0]             candidate_queue,
    output logic [31:0]            candidate_address,
    input  logic                   candidate_space_one,
    input  logic                   candidate_dram_one,
    input  logic                   candidate_blocked,
    output logic                   walker_request,
    input  logic                   walker_grant,
    input  logic [7:0]             grant_tag,

    // returns
    input  logic [7:0]             return_tag,
    output logic                   return_found,
    output logic [WALKER_BITS-1:0] return_walker,
    output logic [7:0]             return_queue,
    output logic [31:0]            return_address,
    output logic                   return_last,
    input  logic                   return_capture,
    input  logic [WALKER_BITS-1:0] return_capture_walker,
    input  logic [31:0]            return_link,

    // reorder buffer
    input  logic                   rob_store,
    input  logic [WALKER_BITS-1:0] rob_store_walker,
    output logic                   rob_waiting,
    output logic [WALKER_BITS-1:0] rob_walker,
    output logic [7:0]             rob_tag,
    output logic [7:0]             rob_queue,
    output logic [31:0]            rob_address,
    output logic                   rob_last,
    input  logic                   rob_take,

    // retire commit
    input  logic                   commit_valid,
    input  logic [WALKER_BITS-1:0] commit_walker,
    input  logic                   commit_space,
    output logic                   commit_unbind
);

    logic [WALKERS-1:0]   free;
    logic [WALKERS-1:0]   wants_fetch;
    logic [WALKERS-1:0]   wants_write_back;
    logic [WALKERS-1:0]   ready;
    logic [WALKERS-1:0]   waiting;
    logic [WALKERS-1:0]   bound;
    logic [WALKERS-1:0]   in_rob;
    logic [WALKERS-1:0]   unbind;
    logic [7:0]           queue   [WALKERS];
    logic [31:0]          address [WALKERS];
    logic [31:0]          read_address [WALKERS];
    logic [7:0]           tag     [WALKERS];
    logic [WALKERS-1:0]   last;

    logic [WALKERS-1:0]   owner_match;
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
    logic [WALKER_BITS-1:0] candidate_walker;
    logic                 candidate_leaves;

    logic [WALKERS-1:0]   return_match;

    // WALKERS
    for (genvar w = 0; w < WALKERS; w++) begin : g_walker
        dqp_walker u_walker (
            .clk              (clk),
            .rst              (rst),
            .scan_enable      (scan_enable),
            .bind_schedule    (schedule_bind && free_high_index == WALKER_BITS'(w)),
            .bind_notice      (notice_bind && free_low_index == WALKER_BITS'(w)),
            .bind_queue       ((notice_bind && free_low_index == WALKER_BITS'(w)) ?
                               notice_queue : schedule_queue),
            .bind_address     (notice_address),
            .fetch_grant      (fetch_grant && fetch_index == WALKER_BITS'(w)),
            .fetch_data_valid (fetch_stage[2] && fetch_stage_walker[2] == WALKER_BITS'(w)),
            .fetch_data       (queue_state_data),
            .write_back_grant (write_back_grant && write_back_index == WALKER_BITS'(w)),
            .select           (candidate_leaves && ready_found && ready_index == WALKER_BITS'(w)),
            .issue            (walker_grant && candidate_walker == WALKER_BITS'(w)),
            .issue_tag        (grant_tag),
            .issue_last       (candidate_dram_one),
            .release_queue    (candidate_valid && !candidate_space_one &&
                               candidate_walker == WALKER_BITS'(w)),
            .return_capture   (return_capture && return_capture_walker == WALKER_BITS'(w)),
            .return_link      (return_link),
            .forward          (notice_forward && owner_index == WALKER_BITS'(w)),
            .forward_address  (notice_address),
            .rob_store        (rob_store && rob_store_walker == WALKER_BITS'(w)),
            .rob_take         (rob_take && rob_walker == WALKER_BITS'(w)),
            .commit           (commit_valid && commit_walker == WALKER_BITS'(w)),
            .commit_space     (commit_space),
            .commit_unbind    (unbind[w]),
            .free             (free[w]),
            .wants_fetch      (wants_fetch[w]),
            .wants_write_back (wants_write_back[w]),
            .ready            (ready[w]),
            .waiting          (waiting[w]),
            .bound            (bound[w]),
            .in_rob           (in_rob[w]),
            .queue            (queue[w]),
            .address          (address[w]),
            .read_address     (read_address[w]),
            .tag              (tag[w]),
            .last             (last[w])
        );

        assign owner_match[w]  = bound[w] && queue[w] == notice_queue;
        assign return_match[w] = waiting[w] && tag[w] == return_tag;
        assign free_reversed[w] = free[WALKERS-1-w];
    end

    // NOTICE AND SCHEDULER BINDS
    // The notice takes the lowest free walker and the scheduler the highest, so both can
    // bind in one cycle unless a single walker is free.
    dqp_find_first #(.WIDTH(WALKERS)) u_owner (
        .request (owner_match),
        .found   (notice_owner_found),
        .index   (owner_index)
    );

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
    assign schedule_free_found = free_high_found && !(notice_bind && free_low_index == free_high_index);

    // QUEUE STATE REQUESTS
    dqp_find_first #(.WIDTH(WALKERS)) u_fetch (
        .request (wants_fetch),
        .found   (fetch_found),
        .index   (fetch_index)
    );

    dqp_find_first #(.WIDTH(WALKERS)) u_write_back (
        .request (wants_write_back),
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
    dqp_find_first #(.WIDTH(WALKERS)) u_ready (
        .request (ready),
        .found   (ready_found),
        .index   (ready_index)
    );

    assign walker_request   = candidate_valid && candidate_space_one && !candidate_blocked;
    assign candidate_leaves = !candidate_valid || walker_grant || !candidate_space_one;

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_valid <= 1'b0;
        end else if (candidate_leaves) begin
            candidate_valid <= ready_found;
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_leaves) begin
            candidate_walker  <= ready_index;
            candidate_queue   <= queue[ready_index];
            candidate_address <= read_address[ready_index];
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
    dqp_find_first #(.WIDTH(WALKERS)) u_rob (
        .request (in_rob),
        .found   (rob_waiting),
        .index   (rob_walker)
    );

    assign rob_tag     = tag[rob_walker];
    assign rob_queue   = queue[rob_walker];
    assign rob_address = address[rob_walker];
    assign rob_last    = last[rob_walker];

    // COMMIT
    assign commit_unbind = unbind[commit_walker];

endmodule
