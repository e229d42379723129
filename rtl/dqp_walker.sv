// List walker: follows the links of one bound queue with at most one list read in flight.
module dqp_walker (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_enable,

    // binding
    input  logic        bind_schedule,           // bound by the scheduler, fetch address in queue state
    input  logic        bind_notice,             // bound by a notice, which gives the address
    input  logic [7:0]  bind_queue,
    input  logic [31:0] bind_address,

    // queue state port
    input  logic        fetch_grant,
    input  logic        fetch_data_valid,
    input  logic [31:0] fetch_data,
    input  logic        write_back_grant,

    // read issue
    input  logic        select,
    input  logic        issue,
    input  logic [7:0]  issue_tag,
    input  logic        issue_last,
    input  logic        release_queue,           // no room left, write the address back

    // return and retire
    input  logic        return_capture,
    input  logic [31:0] return_link,
    input  logic        forward,
    input  logic [31:0] forward_address,
    input  logic        rob_store,
    input  logic        rob_take,
    input  logic        commit,
    input  logic        commit_space,            // the queue has room for another word
    input  logic        attempt,                 // this walker's word tried its bank in the last cycle
    input  logic        attempt_space,
    output logic        commit_unbind,

    output logic        free,
    output logic        wants_fetch,
    output logic        wants_write_back,
    output logic        ready,
    output logic        waiting,
    output logic        staying,                 // bound now and after this cycle
    output logic        in_rob,
    output logic [7:0]  queue,
    output logic [31:0] address,
    output logic [31:0] read_address,
    output logic [7:0]  tag,
    output logic        last
);

    typedef enum logic [2:0] {
        FREE,
        FETCH,
        FETCH_WAIT,
        READY,
        CANDIDATE,
        INFLIGHT,
        RETURNED,
        WRITE_BACK
    } walker_state_t;

    walker_state_t state;
    logic [31:0]   next_address;
    logic          next_valid;
    logic          bound;
    logic          picked;                       // taken into C1 ahead of its commit

    logic          queue_load;
    logic          address_load;
    logic          tag_load;
    logic          next_load;
    logic          queue_clk;
    logic          address_clk;
    logic          tag_clk;
    logic          next_clk;

    assign free             = (state == FREE);
    assign wants_fetch      = (state == FETCH);
    assign wants_write_back = (state == WRITE_BACK);
    // A walker whose word has tried its bank with a trusted link is offered as a read candidate
    // in the next cycle, ahead of the commit, which comes a cycle later. Taken into C1 then, it
    // becomes a candidate with the commit, and C1 drops it if the commit does not come. After
    // a last-counted word it waits a cycle, to keep the notice path short.
    assign ready            = (state == READY) ||
                              (state == RETURNED && attempt && !last && attempt_space);
    assign waiting          = (state == INFLIGHT);
    assign bound            = (state != FREE);
    assign staying          = bound && !(state == RETURNED && commit && commit_unbind) &&
                              !(state == WRITE_BACK && write_back_grant);

    // A word read as the last one counted has no trusted link. Without a forwarded notice
    // the queue has nothing left in DRAM, so the walker lets it go.
    assign commit_unbind = last && !next_valid && !forward;
    assign read_address  = (state == RETURNED) ? next_address : address;

    // STATE
    always_ff @(posedge clk) begin
        if (rst) begin
            state  <= FREE;
            in_rob <= 1'b0;
            picked <= 1'b0;
        end else begin
            case (state)
                FREE: begin
                    if (bind_notice) begin
                        state <= READY;
                    end else if (bind_schedule) begin
                        state <= FETCH;
                    end
                end
                FETCH: begin
                    if (fetch_grant) begin
                        state <= FETCH_WAIT;
                    end
                end
                FETCH_WAIT: begin
                    if (fetch_data_valid) begin
                        state <= READY;
                    end
                end
                READY: begin
                    if (select) begin
                        state <= CANDIDATE;
                    end
                end
                CANDIDATE: begin
                    if (issue) begin
                        state <= INFLIGHT;
                    end else if (release_queue) begin
                        state <= WRITE_BACK;
                    end
                end
                INFLIGHT: begin
                    if (return_capture) begin
                        state <= RETURNED;
                    end
                end
                RETURNED: begin
                    if (commit && commit_unbind) begin
                        state <= FREE;
                    end else if (commit && !commit_space) begin
                        state <= WRITE_BACK;
                    end else if (commit && picked) begin
                        state <= CANDIDATE;
                    end else if (commit) begin
                        state <= READY;
                    end
                end
                WRITE_BACK: begin
                    if (write_back_grant) begin
                        state <= FREE;
                    end
                end
                default: begin
                    state <= FREE;
                end
            endcase

            picked <= (state == RETURNED) && select;

            if (rob_store) begin
                in_rob <= 1'b1;
            end else if (rob_take) begin
                in_rob <= 1'b0;
            end
        end
    end

    // ADDRESSES
    always_ff @(posedge clk) begin
        if (rst) begin
            next_valid <= 1'b0;
            last       <= 1'b0;
        end else begin
            if (state == CANDIDATE && issue) begin
                next_valid <= 1'b0;
                last       <= issue_last;
            end else if (forward) begin
                next_valid <= 1'b1;
            end
        end
    end

    // The address registers are clock gated, so they need no hold mux.
    assign queue_load   = state == FREE && (bind_notice || bind_schedule);
    assign address_load = (state == FREE && bind_notice) || (state == FETCH_WAIT && fetch_data_valid) ||
                          (state == RETURNED && commit);
    assign tag_load     = state == CANDIDATE && issue;
    assign next_load    = forward || (state == INFLIGHT && return_capture && !last);

    dqp_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_load),
        .test_enable (scan_enable),
        .gated_clk   (queue_clk)
    );

    dqp_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (address_load),
        .test_enable (scan_enable),
        .gated_clk   (address_clk)
    );

    dqp_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (tag_load),
        .test_enable (scan_enable),
        .gated_clk   (tag_clk)
    );

    dqp_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (next_load),
        .test_enable (scan_enable),
        .gated_clk   (next_clk)
    );

    always_ff @(posedge queue_clk) begin
        queue <= bind_queue;
    end

    always_ff @(posedge address_clk) begin
        if (state == FREE) begin
            address <= bind_address;
        end else if (state == FETCH_WAIT) begin
            address <= fetch_data;
        end else begin
            address <= forward ? forward_address : next_address;
        end
    end

    always_ff @(posedge tag_clk) begin
        tag <= issue_tag;
    end

    always_ff @(posedge next_clk) begin
        next_address <= forward ? forward_address : return_link;
    end

endmodule
