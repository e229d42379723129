// Lionrock-DQP egress dequeue prefetcher, top level.
module dqp_top #(
    parameter int WALKERS = 16
) (
    input  logic         core_fast,
    input  logic         core_slow,
    input  logic         mem_clk,
    input  logic         ring_clk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         mem_rst_n,
    input  logic         ring_rst_n,
    input  logic         deq_valid,
    output logic         deq_ready,
    input  logic [15:0]  deq_data,
    input  logic         ntc_valid,
    output logic         ntc_ready,
    input  logic [47:0]  ntc_data,
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [255:0] rsp_data,
    output logic         mrd_valid,
    input  logic         mrd_ready,
    output logic [39:0]  mrd_data,
    input  logic         mrt_valid,
    output logic         mrt_ready,
    input  logic [135:0] mrt_data,
    input  logic         ring_in_valid,
    output logic         ring_in_ready,
    input  logic [47:0]  ring_in_data,
    output logic         ring_out_valid,
    input  logic         ring_out_ready,
    output logic [47:0]  ring_out_data,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,
    input  logic         scan_enable,
    input  logic         scan_mode
);

    // CLOCKS AND RESETS
    logic core_clock;
    logic mem_clock;
    logic ring_clock;
    logic core_rst;
    logic mem_rst;
    logic ring_rst;

    // CORE INTERFACES
    logic         port_hold;
    logic         ports_closed;
    logic         rd_valid;
    logic         rd_ready;
    logic [31:0]  rd_addr;
    logic [7:0]   rd_tag;
    logic         rt_valid;
    logic         rt_ready;
    logic [127:0] rt_data;
    logic [7:0]   rt_tag;
    logic         mem_reset_active;
    logic         replay_busy;
    logic [7:0]   events;

    // CROSSING CONTROL
    logic return_accepted;
    logic drop_returns;
    logic core_reset_memory;

    // RING TO CORE
    logic        port_hold_request;
    logic        read_request;
    logic [2:0]  read_index;
    logic        read_acknowledge;
    logic [31:0] read_data;
    logic [3:0]  core_status;

    // CLOCK SWITCH STATUS
    logic switch_select;
    logic fast_active;
    logic slow_active;

    // CORE CLOCK
    dqp_clock_switch u_clock_switch (
        .core_fast   (core_fast),
        .core_slow   (core_slow),
        .scan_clk    (scan_clk),
        .scan_mode   (scan_mode),
        .scan_enable (scan_enable),
        .core_rst_n  (core_rst_n),
        .ring_rst_n  (ring_rst_n),
        .select      (switch_select),
        .core_clock  (core_clock),
        .fast_active (fast_active),
        .slow_active (slow_active),
        .scan_in     (scan_in[15]),
        .scan_out    (scan_out[15])
    );

    // The other chains are stitched in the layout flow
    assign scan_out[14:0] = '0;

    // TEST MUXES
    dqp_clock_mux2 u_mem_clock_mux (
        .clock_in   (mem_clk),
        .scan_clock (scan_clk),
        .scan_mode  (scan_mode),
        .clock_out  (mem_clock)
    );

    dqp_clock_mux2 u_ring_clock_mux (
        .clock_in   (ring_clk),
        .scan_clock (scan_clk),
        .scan_mode  (scan_mode),
        .clock_out  (ring_clock)
    );

    // RESET SYNCHRONIZERS
    dqp_reset_sync u_core_reset_sync (
        .clk      (core_clock),
        .rst_n_in (core_rst_n),
        .rst_out  (core_rst)
    );

    dqp_reset_sync u_mem_reset_sync (
        .clk      (mem_clock),
        .rst_n_in (mem_rst_n),
        .rst_out  (mem_rst)
    );

    dqp_reset_sync u_ring_reset_sync (
        .clk      (ring_clock),
        .rst_n_in (ring_rst_n),
        .rst_out  (ring_rst)
    );

    // CORE
    dqp_core #(.WALKERS(WALKERS)) u_core (
        .clk              (core_clock),
        .rst              (core_rst),
        .scan_enable      (scan_enable),
        .deq_valid        (deq_valid),
        .deq_ready        (deq_ready),
        .deq_data         (deq_data),
        .ntc_valid        (ntc_valid),
        .ntc_ready        (ntc_ready),
        .ntc_data         (ntc_data),
        .rsp_valid        (rsp_valid),
        .rsp_ready        (rsp_ready),
        .rsp_data         (rsp_data),
        .port_hold        (port_hold),
        .ports_closed     (ports_closed),
        .rd_valid         (rd_valid),
        .rd_ready         (rd_ready),
        .rd_addr          (rd_addr),
        .rd_tag           (rd_tag),
        .rt_valid         (rt_valid),
        .rt_ready         (rt_ready),
        .rt_data          (rt_data),
        .rt_tag           (rt_tag),
        .mem_reset_active (mem_reset_active),
        .replay_busy      (replay_busy),
        .events           (events)
    );

    // MEMORY CROSSINGS
    dqp_read_crossing u_read_crossing (
        .core_clk          (core_clock),
        .core_rst          (core_rst),
        .rd_valid          (rd_valid),
        .rd_ready          (rd_ready),
        .rd_addr           (rd_addr),
        .rd_tag            (rd_tag),
        .mem_reset_active  (mem_reset_active),
        .mem_clk           (mem_clock),
        .mem_rst           (mem_rst),
        .mrd_valid         (mrd_valid),
        .mrd_ready         (mrd_ready),
        .mrd_data          (mrd_data),
        .return_accepted   (return_accepted),
        .drop_returns      (drop_returns),
        .core_reset_memory (core_reset_memory),
        .scan_enable       (scan_enable)
    );

    dqp_return_crossing u_return_crossing (
        .mem_clk           (mem_clock),
        .mem_rst           (mem_rst),
        .mrt_valid         (mrt_valid),
        .mrt_ready         (mrt_ready),
        .mrt_data          (mrt_data),
        .core_reset_memory (core_reset_memory),
        .drop_returns      (drop_returns),
        .return_accepted   (return_accepted),
        .core_clk          (core_clock),
        .core_rst          (core_rst),
        .mem_reset_active  (mem_reset_active),
        .rt_valid          (rt_valid),
        .rt_ready          (rt_ready),
        .rt_data           (rt_data),
        .rt_tag            (rt_tag),
        .scan_enable       (scan_enable)
    );

    // REGISTER RING
    dqp_ring_station u_ring_station (
        .clk               (ring_clock),
        .rst               (ring_rst),
        .ring_in_valid     (ring_in_valid),
        .ring_in_ready     (ring_in_ready),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_ready    (ring_out_ready),
        .ring_out_data     (ring_out_data),
        .port_hold_request (port_hold_request),
        .read_request      (read_request),
        .read_index        (read_index),
        .read_acknowledge  (read_acknowledge),
        .read_data         (read_data),
        .core_status       (core_status),
        .switch_select     (switch_select),
        .fast_active       (fast_active),
        .slow_active       (slow_active)
    );

    dqp_counters u_counters (
        .clk               (core_clock),
        .rst               (core_rst),
        .events            (events),
        .ports_closed      (ports_closed),
        .mem_reset_active  (mem_reset_active),
        .replay_busy       (replay_busy),
        .port_hold_request (port_hold_request),
        .port_hold         (port_hold),
        .read_request      (read_request),
        .read_index        (read_index),
        .read_acknowledge  (read_acknowledge),
        .read_data         (read_data),
        .core_status       (core_status)
    );

endmodule
