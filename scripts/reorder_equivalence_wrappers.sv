// REFERENCE SIDE
// The earlier unit's commit registers stand for the current attempt registers. attempt_valid is
// its write_commit a cycle later, and a commit stage clock gated by attempt_valid takes the
// earlier commit outputs in the cycle after each attempt or retry.
module reorder_gold #(
    parameter int WALKERS = 16,
    localparam int WALKER_BITS = $clog2(WALKERS)
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_enable,
    input  logic                   rt_valid,
    output logic                   rt_ready,
    input  logic [127:0]           rt_data,
    input  logic [7:0]             rt_tag,
    output logic                   return_taken,
    output logic [7:0]             lookup_tag,
    input  logic                   walker_found,
    input  logic [WALKER_BITS-1:0] walker_index,
    input  logic [7:0]             walker_queue,
    input  logic [31:0]            walker_address,
    input  logic                   walker_last,
    input  logic                   extension_found,
    input  logic [3:0]             extension_entry,
    output logic [31:0]            return_link,
    input  logic                   pointer_ready,
    output logic                   extension_capture,
    output logic [3:0]             extension_capture_entry,
    output logic [119:0]           extension_data,
    output logic [7:0]             retire_queue,
    input  logic [1:0]             retire_tail,
    input  logic                   retire_rewrite,
    output logic [15:0]            retire_high,
    output logic [15:0]            retire_low,
    input  logic                   retire_space_one,
    input  logic                   handoff_space,
    output logic                   write_request,
    output logic [1:0]             write_bank,
    output logic [7:0]             write_queue,
    output logic [127:0]           write_data,
    output logic                   write_commit,
    input  logic                   write_refused,
    input  logic                   write_committed,
    output logic                   read_request,
    output logic [1:0]             read_bank,
    output logic [7:0]             read_queue,
    input  logic                   read_granted,
    input  logic                   side_valid,
    input  logic [127:0]           side_data,
    output logic                   rob_store,
    output logic [WALKERS-1:0]     rob_store_select,
    input  logic                   rob_waiting,
    input  logic [WALKER_BITS-1:0] rob_walker,
    input  logic [7:0]             rob_tag,
    input  logic [7:0]             rob_queue,
    input  logic [31:0]            rob_address,
    input  logic                   rob_last,
    output logic                   rob_take,
    output logic                   commit_valid,
    output logic [WALKERS-1:0]     commit_select,
    output logic [7:0]             commit_queue,
    output logic [15:0]            commit_high,
    output logic [15:0]            commit_low,
    output logic                   commit_space,
    output logic [7:0]             commit_tag,
    output logic [31:0]            commit_address,
    output logic                   commit_last,
    output logic                   commit_extension,
    output logic                   attempt_valid,
    output logic [WALKERS-1:0]     attempt_select,
    output logic                   attempt_space
);
    logic [7:0]  attempt_queue;
    logic [15:0] attempt_high;
    logic [15:0] attempt_low;
    logic [7:0]  attempt_tag;
    logic [31:0] attempt_address;
    logic        attempt_last;
    logic        attempt_extension;
    logic        outcome_clk;

    // Both sides hold their unit as u_reorder, so most exposed names agree. The proof script
    // gives the earlier commit registers and the added gate the current unit's names.
    dqp_reorder_reference #(
        .WALKERS (WALKERS)
    ) u_reorder (
        .*,
        .commit_select    (attempt_select),
        .commit_queue     (attempt_queue),
        .commit_high      (attempt_high),
        .commit_low       (attempt_low),
        .commit_space     (attempt_space),
        .commit_tag       (attempt_tag),
        .commit_address   (attempt_address),
        .commit_last      (attempt_last),
        .commit_extension (attempt_extension)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            attempt_valid <= 1'b0;
        end else begin
            attempt_valid <= write_commit;
        end
    end

    // COMMIT STAGE
    dqp_clock_gate u_outcome_gate (
        .clk         (clk),
        .enable      (attempt_valid),
        .test_enable (scan_enable),
        .gated_clk   (outcome_clk)
    );

    always_ff @(posedge outcome_clk) begin
        commit_select    <= attempt_select;
        commit_queue     <= attempt_queue;
        commit_high      <= attempt_high;
        commit_low       <= attempt_low;
        commit_space     <= attempt_space;
        commit_tag       <= attempt_tag;
        commit_address   <= attempt_address;
        commit_last      <= attempt_last;
        commit_extension <= attempt_extension;
    end
endmodule

// CURRENT SIDE
module reorder_gate #(
    parameter int WALKERS = 16,
    localparam int WALKER_BITS = $clog2(WALKERS)
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_enable,
    input  logic                   rt_valid,
    output logic                   rt_ready,
    input  logic [127:0]           rt_data,
    input  logic [7:0]             rt_tag,
    output logic                   return_taken,
    output logic [7:0]             lookup_tag,
    input  logic                   walker_found,
    input  logic [WALKER_BITS-1:0] walker_index,
    input  logic [7:0]             walker_queue,
    input  logic [31:0]            walker_address,
    input  logic                   walker_last,
    input  logic                   extension_found,
    input  logic [3:0]             extension_entry,
    output logic [31:0]            return_link,
    input  logic                   pointer_ready,
    output logic                   extension_capture,
    output logic [3:0]             extension_capture_entry,
    output logic [119:0]           extension_data,
    output logic [7:0]             retire_queue,
    input  logic [1:0]             retire_tail,
    input  logic                   retire_rewrite,
    output logic [15:0]            retire_high,
    output logic [15:0]            retire_low,
    input  logic                   retire_space_one,
    input  logic                   handoff_space,
    output logic                   write_request,
    output logic [1:0]             write_bank,
    output logic [7:0]             write_queue,
    output logic [127:0]           write_data,
    output logic                   write_commit,
    input  logic                   write_refused,
    input  logic                   write_committed,
    output logic                   read_request,
    output logic [1:0]             read_bank,
    output logic [7:0]             read_queue,
    input  logic                   read_granted,
    input  logic                   side_valid,
    input  logic [127:0]           side_data,
    output logic                   rob_store,
    output logic [WALKERS-1:0]     rob_store_select,
    input  logic                   rob_waiting,
    input  logic [WALKER_BITS-1:0] rob_walker,
    input  logic [7:0]             rob_tag,
    input  logic [7:0]             rob_queue,
    input  logic [31:0]            rob_address,
    input  logic                   rob_last,
    output logic                   rob_take,
    output logic                   commit_valid,
    output logic [WALKERS-1:0]     commit_select,
    output logic [7:0]             commit_queue,
    output logic [15:0]            commit_high,
    output logic [15:0]            commit_low,
    output logic                   commit_space,
    output logic [7:0]             commit_tag,
    output logic [31:0]            commit_address,
    output logic                   commit_last,
    output logic                   commit_extension,
    output logic                   attempt_valid,
    output logic [WALKERS-1:0]     attempt_select,
    output logic                   attempt_space
);
    dqp_reorder #(
        .WALKERS (WALKERS)
    ) u_reorder (.*);
endmodule
