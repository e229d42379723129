`timescale 1ns/1ps
module dqp_tb #(
  parameter int WALKERS = 16
);
  import dqp_tb_pkg::*;

  localparam int RESPONSE_LATENCY = 6;
  localparam longint LIVENESS_BOUND = 2600;     // core cycles for a head once notices stop, controller at 11 mem_clk cycles
  localparam int REFILL_WAIT = 200;             // core cycles for a queue refilled alone
  localparam int ACCESS_BOUND = 64;             // core cycles for the first access after a reset
  localparam longint RETURN_BOUND = 400;        // core cycles from a return on mrt until its word is cached

  // CLOCKS
  real fast_period = 0.8888;
  real slow_period = 1.3333;
  real mem_period = 1.0;
  real ring_period = 10.0;

  logic core_fast = 1'b0;
  logic core_slow = 1'b0;
  logic mem_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", fast_period));
    fork
      forever #(fast_period / 2.0) core_fast = ~core_fast;
      begin
        #0.137;
        forever #(slow_period / 2.0) core_slow = ~core_slow;
      end
      begin
        #0.311;
        forever #(mem_period / 2.0) mem_clk = ~mem_clk;
      end
      begin
        #1.733;
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // RESETS
  logic core_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // PORTS
  wire          deq_valid;
  wire          deq_ready;
  wire  [15:0]  deq_data;
  wire          ntc_valid;
  wire          ntc_ready;
  wire  [47:0]  ntc_data;
  wire          rsp_valid;
  wire          rsp_ready;
  wire  [255:0] rsp_data;
  wire          mrd_valid;
  wire          mrd_ready;
  wire  [39:0]  mrd_data;
  wire          mrt_valid;
  wire          mrt_ready;
  wire  [135:0] mrt_data;
  wire          ring_in_valid;
  wire          ring_in_ready;
  wire  [47:0]  ring_in_data;
  wire          ring_out_valid;
  wire          ring_out_ready;
  wire  [47:0]  ring_out_data;
  wire  [15:0]  scan_out;
  logic [15:0]  scan_in = '0;
  logic         scan_enable = 1'b0;
  logic         scan_mode = 1'b0;

  // The design keeps its own walker count here. tb/run.sh with TB_WALKERS builds other counts
  // from a copy of this file that passes WALKERS on.
  dqp_top dut (
    .core_fast      (core_fast),
    .core_slow      (core_slow),
    .mem_clk        (mem_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .mem_rst_n      (mem_rst_n),
    .ring_rst_n     (ring_rst_n),
    .deq_valid      (deq_valid),
    .deq_ready      (deq_ready),
    .deq_data       (deq_data),
    .ntc_valid      (ntc_valid),
    .ntc_ready      (ntc_ready),
    .ntc_data       (ntc_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .mrd_valid      (mrd_valid),
    .mrd_ready      (mrd_ready),
    .mrd_data       (mrd_data),
    .mrt_valid      (mrt_valid),
    .mrt_ready      (mrt_ready),
    .mrt_data       (mrt_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode)
  );

  dqp_memory_model u_memory (
    .mem_clk    (mem_clk),
    .mem_rst_n  (mem_rst_n),
    .core_rst_n (core_rst_n),
    .mrd_valid  (mrd_valid),
    .mrd_ready  (mrd_ready),
    .mrd_data   (mrd_data),
    .mrt_valid  (mrt_valid),
    .mrt_ready  (mrt_ready),
    .mrt_data   (mrt_data)
  );

  dqp_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  dqp_model u_model ();

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'd1;

  function automatic logic [31:0] random32();
    random_state = random_state + RANDOM_STEP;
    return mix64(random_state)[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(1, 100) <= percent;
  endfunction

  // ENQUEUE SIDE
  typedef struct packed {
    logic [7:0]   queue;
    logic [31:0]  address;
    logic [127:0] word;
    logic [127:0] extension;
    logic [7:0]   reserved;
  } notice_t;

  bit          address_used [bit [31:0]];
  logic [31:0] tail_address [256];
  bit          tail_valid [256];
  int          notices_waiting [256];

  function automatic logic [31:0] new_address();
    logic [31:0] address;
    do begin
      address = random32();
      address = {1'b0, address[30:1], 1'b0};
    end while (address < 32'h100 || address_used.exists(address));
    address_used[address] = 1'b1;
    return address;
  endfunction

  // A tail word's link is garbage from the upper half of the address space, which holds no
  // word, so that a read through a stale link is caught as a read of an unwritten address.
  function automatic logic [31:0] garbage_link();
    return 32'h8000_0000 + (random32() % 32'h7FFE_0000);
  endfunction

  function automatic notice_t make_notice_at(int q, int cells, logic [31:0] address);
    notice_t notice;
    logic [63:0] descriptor;
    descriptor = {random32(), random32()};
    notice.queue = 8'(q);
    notice.address = address;
    notice.word = {24'(random32()), 24'(random32()), garbage_link(), descriptor[47:3], 3'(cells)};
    notice.extension = {random32(), random32(), random32(), random32()};
    notice.reserved = 8'(random32());
    return notice;
  endfunction

  function automatic notice_t make_notice(int q, int cells);
    return make_notice_at(q, cells, new_address());
  endfunction

  // Packet sizes: 0 is a rare count of zero (one cell), 1 the workload mix, 2 one or two cells.
  int multi_cell_percent = 50;                  // workload packets of three to seven cells
  function automatic int random_cells(int mix);
    int pick;
    pick = random_range(1, 100);
    case (mix)
      1: begin
        if (pick > 100 - multi_cell_percent)
          return random_range(3, 7);
        if (pick <= (100 - multi_cell_percent) / 2)
          return 1;
        return 2;
      end
      2:
        return random_range(1, 2);
      default: begin
        if (pick <= 2)
          return 0;
        return random_range(1, 7);
      end
    endcase
  endfunction

  // CORE SIDE SOURCES AND SINK
  logic [15:0] command_queue [$];
  logic [2:0]  command_expect [$];
  notice_t     notice_queue [$];
  logic [5:0]  request_id = '0;

  logic        deq_valid_drive = 1'b0;
  logic [15:0] deq_data_drive = '0;
  logic [2:0]  deq_expect_drive = '0;
  logic        ntc_valid_drive = 1'b0;
  logic [47:0] ntc_data_drive = '0;
  notice_t     ntc_current;
  logic        rsp_ready_drive = 1'b0;
  int          rsp_ready_percent = 100;
  bit          rsp_hold_low = 1'b0;

  assign deq_valid = deq_valid_drive & core_rst_n;
  assign deq_data = deq_data_drive;
  assign ntc_valid = ntc_valid_drive & core_rst_n;
  assign ntc_data = ntc_data_drive;
  assign rsp_ready = rsp_ready_drive;

  logic         sampled_deq_valid = 1'b0;
  logic         sampled_deq_ready = 1'b0;
  logic         sampled_ntc_valid = 1'b0;
  logic         sampled_ntc_ready = 1'b0;
  logic         sampled_rsp_valid = 1'b0;
  logic         sampled_rsp_ready = 1'b0;
  logic [255:0] sampled_rsp_data = '0;

  // CORE SIDE STATE
  bit     use_slow = 1'b0;                       // the bench's own core clock
  bit     agent_slow = 1'b0;
  longint edge_count = 0;
  real    core_sample_time = 0.0;
  real    core_posedge_time = 0.0;
  real    core_reset_fall = 0.0;
  real    core_reset_rise = -1.0e9;
  int     core_reset_edges = 0;
  bit     core_reset_seen = 1'b0;
  bit     core_reset_cleared = 1'b0;
  longint reset_release_edge = 0;
  longint last_rsp_ready_low_edge = 0;
  longint last_hold_edge = 0;
  longint last_disturb_edge = 0;
  longint last_rsp_transfer_edge = 0;
  bit     offer_seen = 1'b0;
  bit     hold_active = 1'b0;
  bit     ports_must_be_closed = 1'b0;
  bit     mux_reset_pending = 1'b1;             // all resets are low from the start
  longint commands_accepted = 0;
  longint notices_accepted = 0;
  longint last_command_edge = 0;
  real    last_command_time = 0.0;
  longint last_notice_edge = 0;
  longint deq_ready_low_seen = 0;
  bit     record_accepts = 1'b0;
  longint accept_edges [$];
  logic [1:0] status_of_queue [256];
  int     responses_of_queue [256];
  event   core_tick;
  real    debug_from = 1.0e12;                 // +debug_from=NS prints the core ports every cycle
  real    debug_to = 1.0e12;

  always @(posedge core_fast)
    if (!use_slow) begin
      core_posedge_time = $realtime;
      if (!core_rst_n)
        core_reset_edges++;
    end

  always @(posedge core_slow)
    if (use_slow) begin
      core_posedge_time = $realtime;
      if (!core_rst_n)
        core_reset_edges++;
    end

  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
    core_reset_edges = 0;
  end

  // The core ports must be closed by the third rising edge after the reset pin falls. When the
  // core and ring resets fall together the tree may be between clocks, so a time bound serves.
  function automatic bit core_ports_shut();
    if (core_rst_n)
      return 1'b0;
    if (mux_reset_pending)
      return $realtime - core_reset_fall > RESET_SETTLE_NS;
    return core_reset_edges >= 3;
  endfunction

  always @(posedge core_rst_n)
    core_reset_rise = $realtime;

  function automatic void present_notice(notice_t notice);
    int q;
    q = int'(notice.queue);
    u_memory.write_word(notice.address, notice.word, 1'b1);
    if (notice.word[2:0] >= 3'd3)
      u_memory.write_word(notice.address + 32'd1, notice.extension, 1'b0);
    if (tail_valid[q])
      u_memory.write_link(tail_address[q], notice.address);
    tail_address[q] = notice.address;
    tail_valid[q] = 1'b1;
    ntc_current = notice;
    ntc_data_drive = {notice.reserved, notice.queue, notice.address};
    ntc_valid_drive = 1'b1;
  endfunction

  function automatic void notice_accepted();
    int q;
    q = int'(ntc_current.queue);
    trace(8'd1, 256'(ntc_data_drive));
    u_model.notice(q, ntc_current.address, ntc_current.word, ntc_current.extension, edge_count);
    notices_waiting[q]--;
    notices_accepted++;
    last_notice_edge = edge_count;
    ntc_valid_drive = 1'b0;
  endfunction

  function automatic void command_accepted();
    trace(8'd0, 256'(deq_data_drive));
    u_model.command(deq_data_drive, deq_expect_drive, edge_count, core_posedge_time);
    commands_accepted++;
    last_command_edge = edge_count;
    last_command_time = core_posedge_time;
    if (record_accepts)
      accept_edges.push_back(edge_count);
    deq_valid_drive = 1'b0;
  endfunction

  function automatic void response_taken();
    int q;
    trace(8'd2, sampled_rsp_data);
    if (!core_rst_n && u_model.pending_count() == 0)
      return;
    if (u_model.pending_count() > 0)
      q = u_model.front_queue();
    else
      q = 0;
    u_model.response(sampled_rsp_data, edge_count);
    status_of_queue[q] = sampled_rsp_data[255:254];
    responses_of_queue[q]++;
    offer_seen = 1'b0;
    last_rsp_transfer_edge = edge_count;
  endfunction

  function automatic void clear_core_side();
    u_model.clear();
    for (int q = 0; q < 256; q++) begin
      tail_valid[q] = 1'b0;
      notices_waiting[q] = 0;
    end
    command_queue.delete();
    command_expect.delete();
    notice_queue.delete();
    deq_valid_drive = 1'b0;
    ntc_valid_drive = 1'b0;
    offer_seen = 1'b0;
  endfunction

  // Responses must appear exactly six edges after acceptance when nothing stood in their way.
  function automatic void check_latency();
    longint accepted;
    longint latency;
    accepted = u_model.front_edge();
    latency = edge_count - accepted;
    if (latency < RESPONSE_LATENCY)
      bench_fail($sformatf("rsp: response of the command accepted at edge %0d offered after %0d cycles",
                           accepted, latency));
    if (latency != RESPONSE_LATENCY && accepted > last_rsp_ready_low_edge && accepted > last_hold_edge &&
        accepted > last_disturb_edge && last_rsp_transfer_edge <= accepted + RESPONSE_LATENCY)
      bench_fail($sformatf("rsp: response of the command accepted at edge %0d offered after %0d cycles with rsp_ready high",
                           accepted, latency));
  endfunction

  // CORE CLOCK AGENT
  // Inputs change just after a falling edge and outputs are sampled then, so a transfer on the
  // next rising edge is decided by the sampled values. This holds for either core clock.
  initial begin
    for (int q = 0; q < 256; q++) begin
      tail_valid[q] = 1'b0;
      notices_waiting[q] = 0;
      status_of_queue[q] = STATUS_EMPTY;
      responses_of_queue[q] = 0;
    end
    forever begin
      bit blocked;
      if (use_slow)
        @(negedge core_slow);
      else
        @(negedge core_fast);
      edge_count++;
      blocked = (core_reset_fall > core_sample_time) && (core_reset_fall <= core_posedge_time);
      if (!sampled_rsp_ready)
        last_rsp_ready_low_edge = edge_count;
      if (hold_active)
        last_hold_edge = edge_count;
      if (!core_rst_n || use_slow != agent_slow)
        last_disturb_edge = edge_count;
      agent_slow = use_slow;

      // transfers on the edge just passed
      if (sampled_ntc_valid && sampled_ntc_ready && !blocked)
        notice_accepted();
      if (sampled_deq_valid && sampled_deq_ready && !blocked)
        command_accepted();
      if (sampled_rsp_valid && sampled_rsp_ready)
        response_taken();
      else if (sampled_rsp_valid && core_rst_n && $realtime - core_reset_rise > 60.0 &&
               (rsp_valid !== 1'b1 || rsp_data !== sampled_rsp_data))
        bench_fail("rsp: valid or data changed before the transfer");

      // core reset
      if (!core_rst_n) begin
        if (!core_reset_seen) begin
          command_queue.delete();
          command_expect.delete();
          notice_queue.delete();
          deq_valid_drive = 1'b0;
          ntc_valid_drive = 1'b0;
        end
        core_reset_seen = 1'b1;
        if (!core_reset_cleared && core_ports_shut()) begin
          clear_core_side();
          core_reset_cleared = 1'b1;
          if (mux_reset_pending)
            use_slow = 1'b0;
          mux_reset_pending = 1'b0;
        end
      end else if (core_reset_seen) begin
        core_reset_seen = 1'b0;
        core_reset_cleared = 1'b0;
        reset_release_edge = edge_count;
      end

      // sources
      if (core_rst_n) begin
        if (!deq_valid_drive && command_queue.size() > 0) begin
          deq_data_drive = command_queue.pop_front();
          deq_expect_drive = command_expect.pop_front();
          deq_valid_drive = 1'b1;
        end
        if (!ntc_valid_drive && notice_queue.size() > 0)
          present_notice(notice_queue.pop_front());
      end
      if (!deq_valid_drive)
        deq_data_drive = 16'(random32());
      if (!ntc_valid_drive) begin
        logic [63:0] noise;
        noise = {random32(), random32()};
        ntc_data_drive = noise[47:0];
      end
      rsp_ready_drive = !rsp_hold_low && !mux_reset_pending && chance(rsp_ready_percent);

      #0.001;
      core_sample_time = $realtime;
      sampled_deq_valid = deq_valid;
      sampled_deq_ready = deq_ready;
      sampled_ntc_valid = ntc_valid;
      sampled_ntc_ready = ntc_ready;
      sampled_rsp_valid = rsp_valid;
      sampled_rsp_ready = rsp_ready;
      sampled_rsp_data = rsp_data;

      if ($realtime > debug_from && $realtime < debug_to)
        $display("%0.3f ns edge %0d: deq %b/%b %h ntc %b/%b rsp %b/%b %h", $realtime, edge_count, deq_valid, deq_ready,
                 deq_data, ntc_valid, ntc_ready, rsp_valid, rsp_ready, rsp_data[255:248]);

      // port rules
      if (core_ports_shut() &&
          (deq_ready !== 1'b0 || ntc_ready !== 1'b0 || rsp_valid !== 1'b0))
        bench_fail("core reset: deq_ready, ntc_ready or rsp_valid not low");
      if (ports_must_be_closed && (deq_ready !== 1'b0 || ntc_ready !== 1'b0 || rsp_valid !== 1'b0))
        bench_fail("port hold: a core port is open after PORT_STATUS.closed read 1");
      if (core_rst_n && deq_ready !== 1'b1 && edge_count - reset_release_edge > ACCESS_BOUND &&
          edge_count - last_hold_edge > 24 && edge_count - last_rsp_ready_low_edge > 24 &&
          edge_count - last_disturb_edge > 24)
        bench_fail("deq: deq_ready low although rsp_ready has been high for 24 cycles");
      // The response buffer holds eight, so deq_ready may be low only with about that many
      // commands waiting; one is allowed for the registered ready.
      if (core_rst_n && deq_ready !== 1'b1 && edge_count - reset_release_edge > ACCESS_BOUND &&
          edge_count - last_hold_edge > 24 && edge_count - last_disturb_edge > 24 && u_model.pending_count() < 7)
        bench_fail($sformatf("deq: deq_ready low with only %0d commands waiting for their responses",
                             u_model.pending_count()));
      if (core_rst_n && deq_ready !== 1'b1)
        deq_ready_low_seen++;
      if (sampled_rsp_valid && !offer_seen && core_rst_n) begin
        if (u_model.pending_count() == 0)
          bench_fail("rsp: rsp_valid with no command outstanding");
        offer_seen = 1'b1;
        check_latency();
      end
      ->core_tick;
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(int count);
    repeat (count)
      @(core_tick);
  endtask

  function automatic void send_notice_record(notice_t notice);
    notice_queue.push_back(notice);
    notices_waiting[int'(notice.queue)]++;
  endfunction

  function automatic logic [31:0] send_notice(int q, int cells);
    notice_t notice;
    notice = make_notice(q, cells);
    send_notice_record(notice);
    return notice.address;
  endfunction

  function automatic void send_command(int q, logic [1:0] opcode, logic [2:0] expect_status);
    command_queue.push_back({opcode, request_id, 8'(q)});
    command_expect.push_back(expect_status);
    request_id++;
  endfunction

  function automatic bit sources_empty();
    return command_queue.size() == 0 && notice_queue.size() == 0 && !deq_valid_drive && !ntc_valid_drive;
  endfunction

  task automatic wait_sources_body(int limit = 20000);
    int waited;
    waited = 0;
    while (!sources_empty()) begin
      wait_cycles(1);
      if (++waited > limit)
        bench_fail($sformatf("sources: %0d commands and %0d notices not accepted after %0d cycles",
                             command_queue.size() + int'(deq_valid_drive), notice_queue.size() + int'(ntc_valid_drive),
                             limit));
    end
  endtask

  task automatic wait_responses_body(int limit = 20000);
    int waited;
    wait_sources_body(limit);
    waited = 0;
    while (u_model.pending_count() > 0) begin
      wait_cycles(1);
      if (++waited > limit)
        bench_fail($sformatf("rsp: %0d responses missing after %0d cycles", u_model.pending_count(), limit));
    end
  endtask

  // Quiet: nothing offered, nothing answered, and no memory traffic for 300 mem_clk cycles.
  task automatic wait_quiet_body(int limit = 40000);
    int waited;
    wait_responses_body(limit);
    waited = 0;
    while (u_memory.outstanding > 0 || u_memory.cycle - u_memory.last_activity_cycle < 300) begin
      wait_cycles(1);
      if (++waited > limit)
        bench_fail($sformatf("memory: reads still in flight after %0d cycles", limit));
    end
  endtask

  longint longest_poll = 0;

  // Dequeue queue q until it answers hit, within bound core cycles.
  task automatic poll_hit_body(int q, int bound, string what);
    longint start;
    int count_before;
    start = edge_count;
    forever begin
      count_before = responses_of_queue[q];
      send_command(q, OP_DEQUEUE, EXPECT_ANY);
      while (responses_of_queue[q] == count_before) begin
        wait_cycles(1);
        if (edge_count - start > 20000)
          bench_fail($sformatf("%s: no response from queue %0d", what, q));
      end
      if (status_of_queue[q] == STATUS_HIT) begin
        if (edge_count - start > longest_poll)
          longest_poll = edge_count - start;
        return;
      end
      if (status_of_queue[q] != STATUS_NOT_READY)
        bench_fail($sformatf("%s: queue %0d answered status %0d", what, q, status_of_queue[q]));
      if (edge_count - start > bound) begin
        u_model.describe_queue(q);
        bench_fail($sformatf("%s: queue %0d not ready for %0d core cycles", what, q, edge_count - start));
      end
      wait_cycles(2);
    end
  endtask

  // DRAIN WITH LIVENESS
  // At most 32 queues are drained at a time, so that refill demand stays within what the
  // walkers serve and a long not ready answer means a lost word, not a busy memory.
  task automatic drain_body(string what);
    int     active [$];
    bit     in_active [256];
    int     scan;
    int     turn;
    longint start;
    longint extra_latency;
    traffic_on = 1'b0;
    wait_sources_body();
    // A slower controller than the specification's stretches the bound by 64 round trips.
    extra_latency = longint'($ceil(real'(u_memory.latency_max) * mem_period / (use_slow ? slow_period : fast_period)) -
                             $ceil(11.0 * mem_period / fast_period));
    u_model.liveness_bound = LIVENESS_BOUND + 64 * ((extra_latency > 0) ? extra_latency : 0);
    u_model.liveness_start = edge_count;
    $display("%s: draining %0d packets from edge %0d, a head may stay not ready for %0d cycles", what,
             u_model.total_packets, edge_count, u_model.liveness_bound);
    for (int q = 0; q < 256; q++)
      in_active[q] = 1'b0;
    scan = 0;
    turn = 0;
    start = edge_count;
    while (u_model.total_packets > 0) begin
      for (int i = active.size() - 1; i >= 0; i--) begin
        if (u_model.queue_size(active[i]) == 0) begin
          in_active[active[i]] = 1'b0;
          active.delete(i);
        end
      end
      for (int i = 0; i < 256 && active.size() < 32; i++) begin
        int q;
        q = (scan + i) % 256;
        if (!in_active[q] && u_model.queue_size(q) > 0) begin
          active.push_back(q);
          in_active[q] = 1'b1;
          scan = (q + 1) % 256;
        end
      end
      if (command_queue.size() < 2 && active.size() > 0) begin
        for (int i = 0; i < active.size(); i++) begin
          int q;
          q = active[(turn + i) % active.size()];
          if (u_model.queue_size(q) > u_model.in_flight(q)) begin
            send_command(q, OP_DEQUEUE, EXPECT_ANY);
            turn = (turn + i + 1) % active.size();
            break;
          end
        end
      end
      wait_cycles(1);
      if (edge_count - start > 400000)
        bench_fail($sformatf("%s: drain did not finish, %0d packets left", what, u_model.total_packets));
    end
    wait_responses_body();
    u_model.liveness_bound = 0;
  endtask

  // RING REGISTER CHECKS
  task automatic expect_register(logic [7:0] register, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    u_ring.read_register(register, data);
    if ((data & mask) != value)
      bench_fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, register, data, value, mask));
  endtask

  task automatic poll_register(logic [7:0] register, logic [31:0] mask, logic [31:0] value, int polls, string what);
    logic [31:0] data;
    for (int i = 0; i < polls; i++) begin
      u_ring.read_register(register, data);
      if ((data & mask) == value)
        return;
    end
    bench_fail($sformatf("%s: register %h reads %h after %0d polls, waiting for %h under mask %h", what, register,
                         data, polls, value, mask));
  endtask

  task automatic check_counters_body(bit reads_exact, string what);
    logic [31:0] data;
    longint expected [8];
    string names [8];
    wait_quiet_body();
    u_memory.check_replay();
    names = '{"dequeue commands", "hits", "not ready", "empty", "error", "notices", "reads sent", "returns taken"};
    expected[0] = u_model.count_commands;
    expected[1] = u_model.count_hits;
    expected[2] = u_model.count_not_ready;
    expected[3] = u_model.count_empty;
    expected[4] = u_model.count_error;
    expected[5] = u_model.count_notices;
    expected[6] = u_memory.reads_counted;
    expected[7] = u_memory.returns_counted;
    for (int i = 0; i < 8; i++) begin
      if (i >= 6 && !reads_exact)
        continue;
      u_ring.read_register(REG_COUNTERS + 8'(i), data);
      if (data != expected[i][31:0])
        bench_fail($sformatf("%s: counter %s reads %0d, expected %0d", what, names[i], data, expected[i]));
    end
    $display("%s: counters agree (%0d commands, %0d hits, %0d not ready, %0d empty, %0d error, %0d notices, %0d reads)",
             what, expected[0], expected[1], expected[2], expected[3], expected[4], expected[5], expected[6]);
  endtask

  function automatic longint counter_model(int index);
    case (index)
      0: return u_model.count_commands;
      1: return u_model.count_hits;
      2: return u_model.count_not_ready;
      3: return u_model.count_empty;
      4: return u_model.count_error;
      5: return u_model.count_notices;
      6: return u_memory.reads_counted;
      default: return u_memory.returns_counted;
    endcase
  endfunction

  // A counter read during traffic must lie between the model's counts at the start and at the
  // end of the ring read. A status counts at D1, before the model sees its response, so the
  // commands still awaiting one widen the upper bound. Reads count ahead of the memory port and
  // returns behind it, so each is bounded on one side only.
  int traffic_counter_reads = 0;

  task automatic check_counter_in_traffic(int index, string what);
    logic [31:0] data;
    longint low;
    longint high;
    low = counter_model(index);
    u_ring.read_register(REG_COUNTERS + 8'(index), data);
    high = counter_model(index);
    if (index >= 1 && index <= 4)
      high += longint'(u_model.pending_count());
    if (index == 6)
      high = longint'(32'hFFFF_FFFF);
    if (index == 7)
      low = 0;
    if (longint'(data) < low || longint'(data) > high)
      bench_fail($sformatf("%s: counter %0d reads %0d during traffic, outside the model's %0d to %0d", what, index,
                           data, low, high));
    traffic_counter_reads++;
  endtask

  // PORT HOLD AND CLOCK SWITCH
  task automatic hold_ports();
    hold_active = 1'b1;
    u_ring.write_register(REG_PORT_HOLD, 32'd1);
    poll_register(REG_PORT_STATUS, 32'h1, 32'h1, 100, "port hold");
    ports_must_be_closed = 1'b1;
  endtask

  task automatic release_ports();
    ports_must_be_closed = 1'b0;
    u_ring.write_register(REG_PORT_HOLD, 32'd0);
    hold_active = 1'b0;
  endtask

  // Offer taken under a port hold while D5 is full and the buffer is empty (design review,
  // finding R28). deq_ready after the edge shows the hold that the edge saw, and the oldest
  // command left was accepted six edges back, so it sits in D5 with nothing ahead of it.
  longint hold_takes_with_d5 = 0;

  always @(core_tick)
    if (hold_active && core_rst_n && sampled_deq_ready === 1'b0 && last_rsp_transfer_edge == edge_count &&
        u_model.pending_count() > 0 && u_model.front_edge() == edge_count - RESPONSE_LATENCY)
      hold_takes_with_d5++;

  // The bench keeps a command and a notice offered through the switch and moves its own
  // sources to the new clock only some cycles after the mux has switched.
  task automatic switch_clock_body(bit to_slow, int queue);
    real         written;
    int          polls;
    logic [31:0] select;
    bit          busy_seen;
    busy_seen = 1'b0;
    hold_ports();
    send_command(queue, OP_PEEK, EXPECT_ANY);
    void'(send_notice(queue, random_cells(0)));
    u_ring.write_register(REG_CLOCK_SELECT, 32'(to_slow));
    written = u_ring.last_own_sent_time;
    polls = 0;
    do begin
      u_ring.read_register(REG_CLOCK_SELECT, select);
      if (select[8])
        busy_seen = 1'b1;
      if (++polls > 100)
        bench_fail($sformatf("clock switch: CLOCK_SELECT reads %h after 100 polls", select));
    end while ((select & 32'h111) != (to_slow ? 32'h011 : 32'h000));
    $display("clock switch: select %s read %0.0f ns after the write, busy %s", to_slow ? "SLOW" : "FAST",
             u_ring.last_own_sent_time - written, busy_seen ? "seen" : "not seen");
    repeat (3)
      @(negedge ring_clk);
    if (!deq_valid_drive || !ntc_valid_drive)
      bench_fail("clock switch: the bench's command or notice was taken while the ports were closed");
    use_slow = to_slow;
    wait_cycles(8);
    release_ports();
    $display("clock switch: %s at %0.1f ns", to_slow ? "SLOW" : "FAST", $realtime);
  endtask

  // RESETS
  task automatic wait_accept(longint commands_before, longint notices_before, string what);
    longint start;
    start = edge_count;
    while (commands_accepted == commands_before || notices_accepted == notices_before) begin
      wait_cycles(1);
      if (edge_count - start > ACCESS_BOUND)
        bench_fail($sformatf("%s: the access in the first cycle after the reset was not accepted within %0d cycles",
                             what, ACCESS_BOUND));
    end
  endtask

  int release_stagger_ns = 0;                   // above 0, several resets end in random order this far apart

  // Asserts the chosen resets together for length ns. With access set, the bench offers a
  // command, a notice, a memory read slot and a ring read in the first cycle after the end.
  task automatic reset_pulse_body(bit core, bit memory, bit ring, real length, bit access, string what);
    longint commands_before;
    longint notices_before;
    int     ready_saved;
    int     queue;
    bit     ring_done;
    logic [31:0] ring_value;
    real    release_start;
    if (core)
      core_rst_n = 1'b0;
    if (memory)
      mem_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    // Core and ring resets together return the mux to FAST. The bench moves its own clock only
    // once the ports are quiet, and takes no response meanwhile, because the tree may already
    // run on the other clock.
    if (core && ring)
      mux_reset_pending = 1'b1;
    #(length);
    release_start = $realtime;
    commands_before = commands_accepted;
    notices_before = notices_accepted;
    queue = random_range(0, 255);
    ready_saved = u_memory.ready_percent;
    ring_done = 1'b0;
    if (access && core) begin
      send_command(queue, OP_DEQUEUE, EXPECT_ANY);
      void'(send_notice(queue, random_cells(0)));
    end
    if (access && memory)
      u_memory.ready_percent = 100;
    if (access && ring) begin
      fork
        begin
          u_ring.read_register(REG_CLOCK_SELECT, ring_value);
          ring_done = 1'b1;
        end
      join_none
    end
    if (release_stagger_ns > 0 && int'(core) + int'(memory) + int'(ring) > 1) begin
      int    order [$];
      string names;
      if (core)
        order.push_back(0);
      if (memory)
        order.push_back(1);
      if (ring)
        order.push_back(2);
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = random_range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      names = "";
      foreach (order[i]) begin
        if (i > 0)
          #(real'(random_range(0, 1000 * release_stagger_ns)) / 1000.0);
        case (order[i])
          0: core_rst_n = 1'b1;
          1: mem_rst_n = 1'b1;
          default: ring_rst_n = 1'b1;
        endcase
        names = {names, (i > 0) ? ", then " : "", order[i] == 0 ? "core" : order[i] == 1 ? "memory" : "ring"};
      end
      $display("%s: released %s, over %0.1f ns", what, names, $realtime - release_start);
    end else begin
      if (core)
        core_rst_n = 1'b1;
      if (memory)
        mem_rst_n = 1'b1;
      if (ring)
        ring_rst_n = 1'b1;
    end
    if (bench_log::verbose)
      $display("%0.3f ns %s: reset released after %0.1f ns", $realtime, what, length);
    if (access && core)
      wait_accept(commands_before, notices_before, what);
    if (access && memory) begin
      repeat (4)
        @(negedge mem_clk);
      u_memory.ready_percent = ready_saved;
    end
    if (access && ring) begin
      wait (ring_done);
      if (ring_value[4] !== use_slow)
        bench_fail($sformatf("%s: CLOCK_SELECT reads %h after the reset, bench runs %s", what, ring_value,
                             use_slow ? "SLOW" : "FAST"));
    end
  endtask

  // SERVICE PROCESS
  // The long helpers run in this one process and are called through it, so that the simulator
  // builds each of them once instead of once per call.
  int    service_code = 0;
  int    service_number = 0;
  int    service_second = 0;
  real   service_real = 0.0;
  string service_text = "";

  task automatic call_service(int code, int number, int second, real value, string text);
    while (service_code != 0)
      wait_cycles(1);
    service_number = number;
    service_second = second;
    service_real = value;
    service_text = text;
    service_code = code;
    wait (service_code == 0);
  endtask

  initial begin
    forever begin
      wait (service_code != 0);
      case (service_code)
        1: wait_sources_body(service_number);
        2: wait_responses_body(service_number);
        3: wait_quiet_body(service_number);
        4: poll_hit_body(service_number, service_second, service_text);
        5: drain_body(service_text);
        6: check_counters_body(service_number[0], service_text);
        7: switch_clock_body(service_number[0], service_second);
        8: reset_pulse_body(service_number[0], service_number[1], service_number[2], service_real, service_number[3],
                            service_text);
        default: bench_fail("service: unknown request");
      endcase
      service_code = 0;
    end
  end

  task automatic wait_sources(int limit = 20000);
    call_service(1, limit, 0, 0.0, "");
  endtask

  task automatic wait_responses(int limit = 20000);
    call_service(2, limit, 0, 0.0, "");
  endtask

  task automatic wait_quiet(int limit = 40000);
    call_service(3, limit, 0, 0.0, "");
  endtask

  task automatic poll_hit(int q, int bound, string what);
    call_service(4, q, bound, 0.0, what);
  endtask

  task automatic drain(string what);
    call_service(5, 0, 0, 0.0, what);
  endtask

  task automatic check_counters(bit reads_exact, string what);
    call_service(6, int'(reads_exact), 0, 0.0, what);
  endtask

  task automatic switch_clock(bit to_slow, int queue);
    call_service(7, int'(to_slow), queue, 0.0, "");
  endtask

  task automatic reset_pulse(bit core, bit memory, bit ring, real length, bit access, string what);
    call_service(8, int'({access, ring, memory, core}), 0, length, what);
  endtask

  // TRAFFIC
  bit traffic_on = 1'b0;
  int traffic_notice_percent = 50;
  int traffic_command_percent = 80;
  int traffic_first_queue = 0;
  int traffic_queues = 256;
  int traffic_hot_queues = 16;
  int traffic_hot_percent = 60;
  int traffic_peek_percent = 10;
  int traffic_reserved_percent = 3;
  int traffic_cells = 0;
  int traffic_backlog = 40;

  function automatic int traffic_queue();
    if (chance(traffic_hot_percent))
      return traffic_first_queue + random_range(0, traffic_hot_queues - 1);
    return traffic_first_queue + random_range(0, traffic_queues - 1);
  endfunction

  initial begin
    forever begin
      @(core_tick);
      if (traffic_on && core_rst_n) begin
        if (notice_queue.size() < 2 && chance(traffic_notice_percent)) begin
          int q;
          q = traffic_queue();
          if (u_model.queue_size(q) + notices_waiting[q] < traffic_backlog)
            void'(send_notice(q, random_cells(traffic_cells)));
        end
        if (command_queue.size() < 2 && chance(traffic_command_percent)) begin
          int q;
          logic [1:0] opcode;
          q = traffic_queue();
          if (chance(80)) begin
            for (int i = 0; i < 8 && u_model.queue_size(q) == 0; i++)
              q = traffic_queue();
          end
          opcode = OP_DEQUEUE;
          if (chance(traffic_reserved_percent))
            opcode = 2'(random_range(2, 3));
          else if (chance(traffic_peek_percent))
            opcode = OP_PEEK;
          send_command(q, opcode, EXPECT_ANY);
        end
      end
    end
  end

  // TESTS
  task automatic initial_reset();
    #(2.0 * RESET_MIN_NS);
    core_rst_n = 1'b1;
    #3.1;
    mem_rst_n = 1'b1;
    #4.7;
    ring_rst_n = 1'b1;
    wait_cycles(40);
  endtask

  task automatic ring_basics();
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ring");
    expect_register(REG_CLOCK_SELECT, 32'hFFFF_FFFF, 32'h0, "ring reset value");
    expect_register(REG_PORT_HOLD, 32'hFFFF_FFFF, 32'h0, "ring reset value");
    expect_register(REG_PORT_STATUS, 32'h7, 32'h0, "ring reset value");
    poll_register(REG_PORT_STATUS, 32'hFFFF_FFFF, 32'h0, 50, "replay after the first reset");
    for (int i = 0; i < 8; i++)
      expect_register(REG_COUNTERS + 8'(i), 32'hFFFF_FFFF, 32'h0, "ring reset value");
    expect_register(8'h04, 32'hFFFF_FFFF, 32'h0, "unused register");
    expect_register(8'h0F, 32'hFFFF_FFFF, 32'h0, "unused register");
    expect_register(8'h18, 32'hFFFF_FFFF, 32'h0, "unused register");
    expect_register(8'hFF, 32'hFFFF_FFFF, 32'h0, "unused register");
    u_ring.write_register(REG_ID, 32'h1234_5678);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "write to a read-only register");
    u_ring.write_register(8'h20, 32'hFFFF_FFFF);
    expect_register(8'h20, 32'hFFFF_FFFF, 32'h0, "write to an unused register");
    u_ring.write_register(REG_COUNTERS + 8'd3, 32'h55);
    expect_register(REG_COUNTERS + 8'd3, 32'hFFFF_FFFF, 32'h0, "write to a counter");
    u_ring.write_register(REG_PORT_STATUS, 32'hF);
    expect_register(REG_PORT_STATUS, 32'hFFFF_FFFF, 32'h0, "write to PORT_STATUS");


    // hold and release with no traffic
    hold_ports();
    expect_register(REG_PORT_HOLD, 32'h1, 32'h1, "PORT_HOLD");
    release_ports();
    expect_register(REG_PORT_HOLD, 32'h1, 32'h0, "PORT_HOLD");
    poll_register(REG_PORT_STATUS, 32'h1, 32'h0, 20, "port release");

    // messages for other stations, mixed with own reads
    u_ring.passing_percent = 60;
    for (int i = 0; i < 6; i++)
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ring with passing messages");
    u_ring.passing_percent = 0;
    u_ring.wait_idle();
    if (u_ring.passed_messages == 0)
      bench_fail("ring: no message for another station was sent");
    $display("ring: %0d messages passed on, %0d answered", u_ring.passed_messages, u_ring.own_answers);
  endtask

  // EVERY QUEUE ALONE IN THE PENDING SCAN
  // A new head below the scan's last pick is found only through the wrap, and a later pick of a
  // lower queue would also bring the scan to it. So each tested head follows a pick of the queue
  // just above it, and only higher queues are picked until its peek, which must hit. The first
  // pass tests the even queues behind the odd ones and the second the odd queues behind the even
  // ones. Queue 255 goes last, behind a pick of its own.
  localparam int SCAN_STEP = 6;                 // core cycles between tested dequeues
  localparam int SCAN_LAG = 33;                 // steps from a tested dequeue to its peek

  task automatic scan_every_queue();
    logic [31:0] words [256][$];
    longint      lag_low;
    longint      lag_high;

    // fill, with the first head's extension read through the handoff
    for (int q = 255; q >= 0; q--) begin
      for (int i = 0; i < ((q == 255) ? 4 : (q == 0) ? 2 : 3); i++) begin
        logic [31:0] address;
        address = send_notice(q, random_range(3, 7));
        words[q].push_back(address);
        if (i == 0)
          words[q].push_back(address + 32'd1);
      end
    end
    wait_sources();
    for (int q = 0; q < 256; q++)
      for (int i = 0; i < words[q].size(); i++)
        wait_returned(words[q][i], "pending scan");

    // Start late enough that every word has been back for the return bound at its first dequeue.
    for (int q = 0; q < 256; q++)
      for (int i = 0; i < words[q].size(); i++)
        while ($realtime < u_memory.return_time[words[q][i]] +
                           real'(RETURN_BOUND - SCAN_STEP * (q / 2)) * fast_period)
          wait_cycles(1);

    lag_low = longint'(REFILL_WAIT);
    lag_high = 0;
    for (int pass = 0; pass < 2; pass++) begin
      int tested [$];
      int tested_index [$];
      int peek_index [$];
      int sent;
      sent = 0;
      accept_edges.delete();
      record_accepts = 1'b1;
      for (int step = 0; step < 128 - pass + SCAN_LAG; step++) begin
        if (step >= SCAN_LAG) begin
          send_command(tested[step - SCAN_LAG], OP_PEEK, EXPECT_HIT);
          peek_index.push_back(sent++);
        end
        if (step < 128 - pass) begin
          tested.push_back(2 * step + pass);
          send_command(2 * step + pass + 1, OP_DEQUEUE, EXPECT_HIT);
          sent++;
          wait_cycles(SCAN_STEP / 2);
          send_command(2 * step + pass, OP_DEQUEUE, EXPECT_HIT);
          tested_index.push_back(sent++);
          wait_cycles(SCAN_STEP / 2);
        end else begin
          wait_cycles(SCAN_STEP);
        end
      end
      wait_responses();
      record_accepts = 1'b0;

      // each peek within the refill time of its dequeue
      foreach (peek_index[i]) begin
        longint lag;
        lag = accept_edges[peek_index[i]] - accept_edges[tested_index[i]];
        lag_low = (lag < lag_low) ? lag : lag_low;
        lag_high = (lag > lag_high) ? lag : lag_high;
      end
    end
    if (lag_high > REFILL_WAIT)
      bench_fail($sformatf("pending scan: a peek came %0d cycles after its dequeue, the test needs at most %0d",
                           lag_high, REFILL_WAIT));

    // queue 255 behind its own pick
    send_command(255, OP_DEQUEUE, EXPECT_HIT);
    wait_responses();
    poll_hit(255, REFILL_WAIT, "pending scan, queue 255");
    poll_hit(255, REFILL_WAIT, "pending scan, queue 255");
    $display("pending scan: 256 new heads alone below the last pick, peeks %0d to %0d cycles after their dequeues",
             lag_low, lag_high);
  endtask

  task automatic test_directed();
    logic [31:0] address;
    ring_basics();

    // empty queue, peek of an empty queue, reserved opcodes
    send_command(5, OP_DEQUEUE, EXPECT_EMPTY);
    send_command(5, OP_PEEK, EXPECT_EMPTY);
    send_command(6, 2'd2, EXPECT_ERROR);
    send_command(7, 2'd3, EXPECT_ERROR);
    wait_responses();

    // peek leaves the head, a reserved opcode changes nothing
    void'(send_notice(10, 1));
    void'(send_notice(10, 3));
    wait_sources();
    wait_cycles(REFILL_WAIT);
    send_command(10, OP_PEEK, EXPECT_HIT);
    send_command(10, OP_PEEK, EXPECT_HIT);
    send_command(10, 2'd2, EXPECT_ERROR);
    send_command(10, OP_DEQUEUE, EXPECT_HIT);
    wait_responses();
    poll_hit(10, REFILL_WAIT, "three-cell head after a dequeue");

    // dequeues of one queue in consecutive cycles see each other
    for (int i = 0; i < 4; i++)
      void'(send_notice(11, random_cells(2)));
    wait_sources();
    wait_cycles(REFILL_WAIT);
    for (int i = 0; i < 4; i++)
      send_command(11, OP_DEQUEUE, EXPECT_HIT);
    send_command(11, OP_DEQUEUE, EXPECT_EMPTY);
    wait_responses();

    // refill from two cached words
    // Two dequeues of a full queue leave two cached words, two in DRAM and no read out. The
    // queue must refill from there without a further dequeue, so four dequeues in a row all hit.
    for (int i = 0; i < 6; i++)
      for (int q = 96; q < 104; q++)
        void'(send_notice(q, random_range(1, 2)));
    wait_sources();
    wait_cycles(REFILL_WAIT);
    for (int q = 96; q < 104; q++) begin
      send_command(q, OP_DEQUEUE, EXPECT_HIT);
      send_command(q, OP_DEQUEUE, EXPECT_HIT);
    end
    wait_responses();
    wait_cycles(REFILL_WAIT);
    accept_edges.delete();
    record_accepts = 1'b1;
    for (int q = 96; q < 104; q++)
      for (int i = 0; i < 4; i++)
        send_command(q, OP_DEQUEUE, EXPECT_HIT);
    wait_responses();
    record_accepts = 1'b0;
    if (accept_edges[31] - accept_edges[0] != 31)
      bench_fail($sformatf("refill from two words: 32 dequeues took %0d cycles, the test needs one per cycle",
                           accept_edges[31] - accept_edges[0] + 1));
    for (int q = 96; q < 104; q++)
      send_command(q, OP_DEQUEUE, EXPECT_EMPTY);
    wait_responses();

    // a multi-cell packet that arrives in an empty queue becomes a hit without a dequeue
    void'(send_notice(20, 4));
    void'(send_notice(21, 7));
    void'(send_notice(22, 3));
    wait_sources();
    wait_cycles(REFILL_WAIT);
    send_command(20, OP_DEQUEUE, EXPECT_HIT);
    send_command(21, OP_DEQUEUE, EXPECT_HIT);
    send_command(22, OP_PEEK, EXPECT_HIT);
    wait_responses();

    // stale link: A is read while it is the tail, then a five-cell B is appended behind it
    // From variant 3 on, A is dequeued only once B has retired behind it, so that B's
    // extension address must come from A's rewritten link.
    for (int variant = 0; variant < 5; variant++) begin
      int q;
      logic [31:0] behind;
      q = 30 + variant;
      address = send_notice(q, (variant == 1 || variant == 4) ? 4 : 1);
      wait_sources();
      wait_cycles(REFILL_WAIT);
      if (!u_memory.was_read_as_tail(address))
        bench_fail($sformatf("stale link: the word of queue %0d was not read while it was the tail", q));
      behind = send_notice(q, 5);
      if (variant == 2)
        void'(send_notice(q, 3));
      wait_sources();
      if (variant >= 3) begin
        wait_returned(behind, "stale link");
        wait_cycles(40);
      end
      send_command(q, OP_DEQUEUE, EXPECT_HIT);
      wait_responses();
      poll_hit(q, REFILL_WAIT, "stale link");
      if (variant == 2)
        poll_hit(q, REFILL_WAIT, "stale link, third word");
      if (u_memory.reads_of(behind + 32'd1) != 1)
        bench_fail($sformatf("stale link: extension of %h read %0d times", behind, u_memory.reads_of(behind + 32'd1)));
    end

    // extension burst: 32 queues expose a five-cell head in 32 consecutive cycles
    for (int q = 40; q < 72; q++) begin
      void'(send_notice(q, 1));
      void'(send_notice(q, 5));
    end
    wait_sources();
    wait_cycles(2 * REFILL_WAIT);
    accept_edges.delete();
    record_accepts = 1'b1;
    for (int q = 40; q < 72; q++)
      send_command(q, OP_DEQUEUE, EXPECT_HIT);
    wait_responses();
    record_accepts = 1'b0;
    if (accept_edges[31] - accept_edges[0] != 31)
      bench_fail($sformatf("extension burst: 32 dequeues took %0d cycles, the test needs one per cycle",
                           accept_edges[31] - accept_edges[0] + 1));
    for (int q = 40; q < 72; q++)
      poll_hit(q, int'(LIVENESS_BOUND), "extension burst");

    // a notice and a dequeue of one empty queue on the same edge
    void'(send_notice(100, 2));
    send_command(100, OP_DEQUEUE, EXPECT_ANY);
    wait_responses();
    if (last_notice_edge != last_command_edge)
      bench_fail("same-edge notice: the notice and the dequeue were taken on different edges, the test misses its case");
    poll_hit(100, REFILL_WAIT, "notice on the dequeue's edge");

    // dequeues in every cycle while the word retires
    void'(send_notice(101, 1));
    void'(send_notice(101, 6));
    for (int i = 0; i < 120; i++)
      send_command(101, (i % 3 == 2) ? OP_PEEK : OP_DEQUEUE, EXPECT_ANY);
    wait_responses();
    if (u_model.queue_size(101) != 0)
      bench_fail("retire meeting: queue 101 not emptied by 120 dequeues");

    // notices arriving while the queue is bound and walked
    for (int i = 0; i < 10; i++)
      void'(send_notice(110, random_cells(0)));
    wait_sources();
    wait_cycles(REFILL_WAIT);
    for (int i = 0; i < 60; i++) begin
      send_command(110, OP_DEQUEUE, EXPECT_ANY);
      if (i % 3 == 0)
        void'(send_notice(110, random_cells(0)));
      wait_cycles(random_range(1, 4));
    end
    wait_responses();

    // cell counts 0, 1 and 2 carry no pointers and no extension read
    void'(send_notice(120, 0));
    void'(send_notice(120, 2));
    void'(send_notice(120, 1));
    void'(send_notice(120, 0));
    wait_sources();
    wait_cycles(REFILL_WAIT);
    for (int i = 0; i < 4; i++)
      send_command(120, OP_DEQUEUE, EXPECT_HIT);
    wait_responses();

    // the extension word of the last address wraps to address 0
    send_notice_record(make_notice_at(121, 4, 32'hFFFF_FFFF));
    void'(send_notice(121, 1));
    wait_sources();
    poll_hit(121, REFILL_WAIT, "extension at address 0");

    // one long list
    for (int i = 0; i < 60; i++)
      void'(send_notice(122, random_cells(0)));
    wait_sources();
    drain("long list");

    // four packets in every queue, sixteen queues at a time
    // Walkers come free while others still walk, so a queue that looked unbound while its
    // walker was still walking would take a second walker and read a word twice. Every queue
    // fills up before the drain, and adjacent words alternate between one or two cells and
    // three or more, so that an extension bit written to the wrong slot changes a response.
    u_memory.single_read = 1'b1;
    for (int group = 0; group < 16; group++) begin
      logic [31:0] last_words [$];
      for (int i = 0; i < 4; i++) begin
        for (int q = 16 * group; q < 16 * group + 16; q++) begin
          address = send_notice(q, ((i + q) % 2 == 1) ? random_range(3, 7) : random_range(1, 2));
          if (i == 3)
            last_words.push_back(address);
        end
      end
      wait_sources();
      foreach (last_words[i])
        wait_returned(last_words[i], "all queues");
      wait_cycles(20);
      drain("all queues");
    end
    scan_every_queue();
    u_memory.single_read = 1'b0;
    check_counters(1'b1, "directed");
  endtask

  task automatic test_random(int seed);
    u_memory.latency_min = 1;
    u_memory.latency_max = (seed % 2 == 0) ? 40 : 16;
    u_memory.reorder = 1'b1;
    u_memory.ready_percent = 85;
    u_ring.passing_percent = 20;
    rsp_ready_percent = 90;
    traffic_counter_reads = 0;
    traffic_on = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      traffic_notice_percent = random_range(20, 80);
      traffic_command_percent = random_range(40, 100);
      traffic_hot_queues = random_range(1, 32);
      traffic_cells = (phase == 3) ? 1 : 0;
      rsp_ready_percent = (phase == 2) ? 40 : random_range(80, 100);
      u_memory.ready_percent = random_range(50, 100);
      repeat (4) begin
        wait_cycles(random_range(150, 450));
        case (random_range(0, 3))
          0: expect_register(REG_PORT_STATUS, 32'h1, 32'h0, "status during traffic");
          1: expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ring during traffic");
          default: check_counter_in_traffic(random_range(0, 7), "random");
        endcase
      end
    end
    traffic_on = 1'b0;
    if (traffic_counter_reads == 0)
      bench_fail("random: no counter was read during traffic");
    $display("random: %0d counter reads during traffic lie within the model's bounds", traffic_counter_reads);
    rsp_ready_percent = 100;
    u_memory.ready_percent = 100;
    u_ring.passing_percent = 0;
    drain("random");
    check_counters(1'b1, "random");
  endtask

  task automatic test_burst();
    longint first_edge;
    longint last_edge;
    longint hits_before;
    longint hits;
    real figure;
    int passes;
    passes = 3;
    for (int round = 0; round < 6; round++)
      for (int q = 0; q < 256; q++)
        void'(send_notice(q, random_cells(2)));
    wait_sources();
    wait_quiet();
    accept_edges.delete();
    record_accepts = 1'b1;
    hits_before = u_model.run_hits;
    for (int pass = 0; pass < passes; pass++)
      for (int q = 0; q < 256; q++)
        send_command(q, OP_DEQUEUE, EXPECT_ANY);
    wait_responses();
    record_accepts = 1'b0;
    first_edge = accept_edges[0];
    last_edge = accept_edges[accept_edges.size() - 1];
    hits = u_model.run_hits - hits_before;
    figure = real'(hits) / real'(last_edge - first_edge + 1);
    $display("burst: %0d hits over %0d dequeues, %0d cycles from first to last acceptance", hits,
             accept_edges.size(), last_edge - first_edge + 1);
    $display("FIGURE burst_deq_per_cycle %0.3f", figure);
    if (hits != last_edge - first_edge + 1)
      bench_fail($sformatf("burst: %0.3f dequeues per cycle, the specification requires one per cycle", figure));
    drain("burst");
    check_counters(1'b1, "burst");
  endtask

  task automatic test_workload();
    int     next_queue;
    int     notice_turn;
    longint window_start;
    longint hits_start;
    longint window;
    longint reads_start;
    longint not_ready_start;
    longint list_start;
    longint flight_start;
    longint mem_cycle_start;
    longint empty_start;
    real    figure;
    localparam int BACKLOG = 12;
    int     latency;
    int     queues;
    window = 8000;

    // The memory contract's bound is 11 mem_clk cycles, and the run's figure is taken there.
    latency = 11;
    queues = 64;
    void'($value$plusargs("memory_latency=%d", latency));
    void'($value$plusargs("multi_cell_percent=%d", multi_cell_percent));
    void'($value$plusargs("queues=%d", queues));
    u_memory.latency_min = latency;
    u_memory.latency_max = latency;
    $display("workload: controller answers in %0d mem_clk cycles, %0d%% of packets have three to seven cells, %0d queues",
             latency, multi_cell_percent, queues);
    for (int round = 0; round < 8; round++)
      for (int q = 0; q < queues; q++)
        void'(send_notice(q, random_cells(1)));
    wait_sources();
    wait_cycles(1500);
    next_queue = 0;
    notice_turn = 0;
    window_start = 0;
    hits_start = 0;
    for (longint cycle = 0; cycle < 1500 + window; cycle++) begin
      if (cycle == 1500) begin
        window_start = edge_count;
        hits_start = u_model.run_dequeue_hits;
        reads_start = u_memory.reads_total;
        not_ready_start = u_model.run_not_ready;
        list_start = u_memory.list_reads;
        flight_start = u_memory.outstanding_sum;
        mem_cycle_start = u_memory.cycle;
        empty_start = u_model.count_empty;
      end
      if (command_queue.size() < 2) begin
        send_command(next_queue, OP_DEQUEUE, EXPECT_ANY);
        next_queue = (next_queue + 1) % queues;
      end
      if (notice_queue.size() < 2) begin
        for (int i = 0; i < queues; i++) begin
          int q;
          q = (notice_turn + i) % queues;
          if (u_model.queue_size(q) + notices_waiting[q] - u_model.in_flight(q) < BACKLOG) begin
            void'(send_notice(q, random_cells(1)));
            notice_turn = (q + 1) % queues;
            break;
          end
        end
      end
      wait_cycles(1);
    end
    figure = real'(u_model.run_dequeue_hits - hits_start) / real'(edge_count - window_start);
    $display("workload: %0d hits in %0d core cycles over %0d queues, %0.3f reads per core cycle",
             u_model.run_dequeue_hits - hits_start, edge_count - window_start, queues,
             real'(u_memory.reads_total - reads_start) / real'(edge_count - window_start));
    $display("workload: %0d list reads and %0d extension reads, %0.1f reads in flight on average",
             u_memory.list_reads - list_start, u_memory.reads_total - reads_start - (u_memory.list_reads - list_start),
             real'(u_memory.outstanding_sum - flight_start) / real'(u_memory.cycle - mem_cycle_start));
    $display("workload: %0d not ready and %0d empty answers in the window, %0d packets queued at its end",
             u_model.run_not_ready - not_ready_start, u_model.count_empty - empty_start, u_model.total_packets);
    $display("FIGURE sustained_deq_per_cycle %0.3f", figure);
    $display("FIGURE memory_latency_cycles %0d", latency);
    $display("FIGURE cycles %0d", edge_count);
    if (figure < 0.5)
      bench_fail($sformatf("workload: %0.3f dequeues per cycle, the specification requires 0.5", figure));
    drain("workload");
    check_counters(1'b1, "workload");
  endtask

  task automatic offer_through_reset();
    notice_t     first;
    logic [31:0] second;
    string       what;
    what = "core reset with a read on offer";
    u_memory.hold_ready_low = 1'b1;
    repeat (2)
      @(negedge mem_clk);
    first = make_notice(7, 1);
    send_notice_record(first);
    wait_sources();
    for (int waited = 0; !(mrd_valid === 1'b1 && mrd_data[31:0] === first.address); waited++) begin
      wait_cycles(1);
      if (waited > 200)
        bench_fail($sformatf("%s: the read of %h was not offered on mrd, the test misses its case", what,
                             first.address));
    end
    $display("%s: read of %h offered with tag %0d", what, first.address, mrd_data[39:32]);
    wait_cycles(20);
    reset_pulse(1'b1, 1'b0, 1'b0, RESET_MIN_NS, 1'b0, what);
    wait_cycles(300);
    $display("%s: 300 cycles after the reset mrd_valid is %b, tag %0d, address %h", what, mrd_valid, mrd_data[39:32],
             mrd_data[31:0]);
    second = send_notice(9, 1);
    wait_sources();
    wait_cycles(20);
    u_memory.hold_ready_low = 1'b0;
    send_command(7, OP_DEQUEUE, EXPECT_EMPTY);
    poll_hit(9, REFILL_WAIT, what);
    wait_quiet();
    if (u_memory.reads_of(second) != 1)
      bench_fail($sformatf("%s: word %h of queue 9 read %0d times", what, second, u_memory.reads_of(second)));
    $display("%s: %0d old read taken after the reset, queue 9 answered with its own word", what,
             u_memory.reset_offers_taken);
  endtask

  task automatic test_reset_core();
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    u_memory.reorder = 1'b1;
    u_memory.stale_hold_ns = 80.0;
    traffic_queues = 64;
    traffic_notice_percent = 60;
    traffic_command_percent = 70;
    traffic_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(800);
      while (u_memory.outstanding < 4)
        wait_cycles(1);
      @(negedge core_fast);
      #0.01;
      $display("core reset with %0d reads in flight", u_memory.outstanding);
      traffic_on = 1'b0;

      // The last round offers the old returns on mrt from the first mem_clk cycle after the reset
      if (round == 2)
        u_memory.stale_hold_ns = 0.0;
      reset_pulse(1'b1, 1'b0, 1'b0, RESET_MIN_NS, 1'b1, "core reset");
      if (round == 2) begin
        if (u_memory.stale_offer_time < u_memory.core_reset_rise ||
            u_memory.stale_offer_time > u_memory.core_reset_rise + mem_period)
          bench_fail("core reset: no old return was offered on mrt in the first cycle after the reset, the test misses its case");
        $display("core reset: old return offered %0.3f ns after the reset ended", u_memory.stale_offer_time - u_memory.core_reset_rise);
        u_memory.stale_hold_ns = 80.0;
      end
      traffic_on = 1'b1;
    end

    // a longer reset, read through the ring while it lasts
    wait_cycles(800);
    traffic_on = 1'b0;
    fork
      reset_pulse(1'b1, 1'b0, 1'b0, 4.0 * RESET_MIN_NS, 1'b1, "long core reset");
      begin
        #(RESET_SETTLE_NS);
        expect_register(REG_PORT_STATUS, 32'h2, 32'h2, "PORT_STATUS during core reset");
        expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ring during core reset");
      end
    join
    traffic_on = 1'b1;
    wait_cycles(800);

    // a reset while the ports are held: PORT_HOLD stays and the ports stay closed
    traffic_on = 1'b0;
    wait_responses();
    hold_ports();
    reset_pulse(1'b1, 1'b0, 1'b0, RESET_MIN_NS, 1'b0, "core reset under hold");
    wait_cycles(100);
    expect_register(REG_PORT_HOLD, 32'h1, 32'h1, "PORT_HOLD after core reset");
    expect_register(REG_PORT_STATUS, 32'h3, 32'h1, "PORT_STATUS after core reset under hold");
    release_ports();
    traffic_on = 1'b1;
    wait_cycles(800);
    traffic_on = 1'b0;
    if (u_memory.stale_returns == 0)
      bench_fail("core reset: no return of a read from before a reset was offered after it, the test misses its case");
    $display("core reset: %0d returns of reads from before a reset offered after it", u_memory.stale_returns);
    drain("core reset");
    check_counters(1'b1, "core reset");

    // a read left on offer at mrd through the reset
    // The controller holds mrd_ready low from before the reset until 300 cycles after it. An
    // idle reset first sets the allocator back to tag 0, so that the new core's first read
    // takes the tag of the old read.
    u_memory.latency_min = 11;
    u_memory.latency_max = 11;
    u_memory.reorder = 1'b0;
    u_memory.stale_hold_ns = 0.0;
    reset_pulse(1'b1, 1'b0, 1'b0, RESET_MIN_NS, 1'b0, "idle core reset");
    wait_quiet();
    offer_through_reset();
    check_counters(1'b1, "core reset with a read on offer");
  endtask

  task automatic test_reset_mem();
    u_memory.single_read = 1'b1;
    u_memory.latency_min = 8;
    u_memory.latency_max = 30;
    u_memory.reorder = 1'b1;
    traffic_queues = 128;
    traffic_notice_percent = 60;
    traffic_command_percent = 80;
    traffic_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(800);
      u_memory.pause_returns = 1'b1;
      repeat (30)
        @(negedge mem_clk);
      #0.01;
      if (u_memory.outstanding == 0)
        bench_fail("memory reset: no read in flight at the reset, the test misses its case");
      $display("memory reset with %0d reads in flight", u_memory.outstanding);
      u_memory.pause_returns = 1'b0;
      if (round == 1) begin
        fork
          reset_pulse(1'b0, 1'b1, 1'b0, 4.0 * RESET_MIN_NS, 1'b1, "long memory reset");
          begin
            #(RESET_SETTLE_NS);
            expect_register(REG_PORT_STATUS, 32'h4, 32'h4, "PORT_STATUS during memory reset");
          end
        join
      end else begin
        reset_pulse(1'b0, 1'b1, 1'b0, RESET_MIN_NS, 1'b1, "memory reset");
      end
      $display("memory reset: %0d reads lost, %0d still to be sent again", u_memory.reads_dropped,
               u_memory.dropped_count());
      for (int waited = 0; u_memory.dropped_count() > 0; waited++) begin
        wait_cycles(1);
        if (waited > 4000)
          bench_fail($sformatf("memory reset: %0d lost reads not sent again", u_memory.dropped_count()));
      end
    end
    wait_cycles(500);
    traffic_on = 1'b0;

    // a return taken into the reorder buffer is not sent again
    // Refill must be idle first, because peeks in every cycle hold back every retire into
    // their bank and would leave walkers bound behind it.
    wait_quiet();
    wait_returned(send_notice(254, 1), "memory reset");
    wait_cycles(40);
    reorder_reset(250, 254, 240, "memory reset beside the reorder buffer");
    drain("memory reset");
    poll_register(REG_PORT_STATUS, 32'hE, 32'h0, 20, "PORT_STATUS after memory resets");
    check_counters(1'b0, "memory reset");
  endtask

  task automatic test_reset_ring();
    logic [31:0] ring_answer;
    bit          ring_ok;
    bit          ring_access_done;
    longint      passed_before;
    ring_access_done = 1'b0;
    traffic_queues = 64;
    traffic_notice_percent = 50;
    traffic_command_percent = 80;
    traffic_on = 1'b1;
    wait_cycles(500);
    switch_clock(1'b1, 3);
    wait_cycles(800);
    u_ring.passing_percent = 30;
    wait_cycles(300);
    u_ring.passing_percent = 0;
    u_ring.wait_idle();
    @(negedge ring_clk);
    #0.01;
    reset_pulse(1'b0, 1'b0, 1'b1, RESET_MIN_NS, 1'b1, "ring reset");
    expect_register(REG_CLOCK_SELECT, 32'h111, 32'h011, "CLOCK_SELECT after ring reset in SLOW");
    expect_register(REG_PORT_HOLD, 32'h1, 32'h0, "PORT_HOLD after ring reset");
    wait_cycles(500);

    // a ring reset with an own read and messages for other stations on the ring
    // The read may be lost in the reset, but an answer that does come must be right.
    u_ring.passing_percent = 60;
    wait_cycles(200);
    fork
      begin
        u_ring.access(RING_READ, REG_ID, 32'd0, ring_answer, ring_ok);
        ring_access_done = 1'b1;
      end
    join_none
    repeat (random_range(1, 3))
      @(negedge ring_clk);
    #0.01;
    u_ring.passing_percent = 0;
    if (u_ring.idle())
      bench_fail("ring reset: no message on the ring at the reset, the test misses its case");
    passed_before = u_ring.passed_messages;
    reset_pulse(1'b0, 1'b0, 1'b1, RESET_MIN_NS, 1'b1, "ring reset with messages in flight");
    wait (ring_access_done);
    if (ring_ok && ring_answer !== ID_VALUE)
      bench_fail($sformatf("ring reset: ID read across the reset answered %h", ring_answer));
    expect_register(REG_CLOCK_SELECT, 32'h111, 32'h011, "CLOCK_SELECT after ring reset with messages in flight");
    expect_register(REG_PORT_HOLD, 32'h1, 32'h0, "PORT_HOLD after ring reset with messages in flight");
    u_ring.passing_percent = 40;
    for (int i = 0; i < 4; i++)
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ring after a reset with messages in flight");
    u_ring.passing_percent = 0;
    u_ring.wait_idle();
    if (u_ring.passed_messages == passed_before)
      bench_fail("ring reset: no message for another station passed after the reset");
    $display("ring reset with messages in flight: own read %s, %0d messages passed after it",
             ring_ok ? "answered" : "lost", u_ring.passed_messages - passed_before);
    wait_cycles(300);

    // a ring reset releases held ports
    hold_ports();
    wait_cycles(50);
    ports_must_be_closed = 1'b0;
    u_ring.wait_idle();
    reset_pulse(1'b0, 1'b0, 1'b1, RESET_MIN_NS, 1'b1, "ring reset under hold");
    hold_active = 1'b0;
    expect_register(REG_PORT_HOLD, 32'h1, 32'h0, "PORT_HOLD after ring reset under hold");
    poll_register(REG_PORT_STATUS, 32'h1, 32'h0, 20, "port release by ring reset");
    wait_cycles(500);
    traffic_on = 1'b0;
    drain("ring reset");
    check_counters(1'b1, "ring reset");
  endtask

  task automatic test_reset_all();
    logic [31:0] data;
    bit ok;
    real offsets [$];
    traffic_queues = 64;
    u_memory.latency_min = 4;
    u_memory.latency_max = 40;
    u_memory.reorder = 1'b1;

    // all resets together from random states, one of them in SLOW, released in random order
    release_stagger_ns = 30;
    for (int round = 0; round < 3; round++) begin
      traffic_notice_percent = random_range(30, 80);
      traffic_command_percent = random_range(50, 100);
      rsp_ready_percent = random_range(60, 100);
      u_memory.ready_percent = random_range(60, 100);
      traffic_on = 1'b1;
      if (round == 1)
        switch_clock(1'b1, 9);
      u_ring.passing_percent = 40;
      wait_cycles(random_range(300, 900));
      #(real'(random_range(0, 997)) / 1000.0);
      traffic_on = 1'b0;
      u_ring.passing_percent = 0;
      reset_pulse(1'b1, 1'b1, 1'b1, RESET_MIN_NS, 1'b1, "all resets");
      rsp_ready_percent = 100;
      u_memory.ready_percent = 100;
      expect_register(REG_CLOCK_SELECT, 32'h111, 32'h000, "CLOCK_SELECT after all resets");
      expect_register(REG_PORT_HOLD, 32'h1, 32'h0, "PORT_HOLD after all resets");
      traffic_on = 1'b1;
      wait_cycles(300);
      traffic_on = 1'b0;
      drain("all resets");
      check_counters(1'b1, "all resets");
    end

    // two resets together from random states, the pairs with the ring reset from SLOW
    for (int pair = 0; pair < 3; pair++) begin
      bit    core;
      bit    memory;
      bit    ring;
      string what;
      core = (pair != 2);
      memory = (pair != 0);
      ring = (pair != 1);
      what = pair == 0 ? "core and ring resets" : pair == 1 ? "core and memory resets" : "memory and ring resets";
      traffic_notice_percent = random_range(30, 80);
      traffic_command_percent = random_range(50, 100);
      rsp_ready_percent = random_range(60, 100);
      u_memory.ready_percent = random_range(60, 100);
      traffic_on = 1'b1;
      if (ring)
        switch_clock(1'b1, 10 + pair);
      u_ring.passing_percent = 40;
      wait_cycles(random_range(200, 500));
      #(real'(random_range(0, 997)) / 1000.0);
      traffic_on = 1'b0;
      u_ring.passing_percent = 0;
      reset_pulse(core, memory, ring, RESET_MIN_NS, 1'b1, what);
      rsp_ready_percent = 100;
      u_memory.ready_percent = 100;

      // only the core and ring resets together return the mux to FAST
      expect_register(REG_CLOCK_SELECT, 32'h111, (core && ring) ? 32'h000 : ring ? 32'h011 : 32'h000,
                      $sformatf("CLOCK_SELECT after %s", what));
      expect_register(REG_PORT_HOLD, 32'h1, 32'h0, $sformatf("PORT_HOLD after %s", what));
      traffic_on = 1'b1;
      wait_cycles(150);
      traffic_on = 1'b0;
      drain(what);
      check_counters(core, what);
      if (use_slow)
        switch_clock(1'b0, 13);
    end
    release_stagger_ns = 0;

    // all resets in each cycle of a switch to SLOW, from the write of CLOCK_SELECT on
    // The select reaches the mux two ring cycles after the write is sent, and the legs hand
    // over within the next 5 ns. That stretch is stepped finely, so every cycle of either core
    // clock is hit, while a few points before and after each ring edge cover the rest.
    offsets = '{5.013, 9.513, 10.513};
    for (int i = 0; i < 9; i++)
      offsets.push_back(19.263 + 0.75 * real'(i));
    offsets = {offsets, 30.513, 49.513};
    foreach (offsets[step]) begin
      real sent;
      real offset;
      void'(send_notice(step, 3));
      wait_sources();
      hold_ports();
      sent = u_ring.last_own_sent_time;
      offset = offsets[step];
      fork
        u_ring.access(RING_WRITE, REG_CLOCK_SELECT, 32'd1, data, ok);
      join_none
      wait (u_ring.last_own_sent_time != sent);
      if (offset > $realtime - u_ring.last_own_sent_time)
        #(offset - ($realtime - u_ring.last_own_sent_time));
      ports_must_be_closed = 1'b0;
      hold_active = 1'b0;
      reset_pulse(1'b1, 1'b1, 1'b1, RESET_MIN_NS, 1'b1, $sformatf("all resets %0.1f ns into a switch", offset));
      expect_register(REG_CLOCK_SELECT, 32'h111, 32'h000, "CLOCK_SELECT after all resets in a switch");
      void'(send_notice(step, 3));
      wait_sources();
      poll_hit(step, REFILL_WAIT, "after all resets in a switch");
      drain("all resets in a switch");
    end
    check_counters(1'b1, "all resets in a switch");

    // each reset alone at points of a switch, in either direction
    // After a ring reset PORT_HOLD is 0 and the request takes the mux's select, which may be
    // either clock, so the bench reads the select back before it moves its own clock. Each reset
    // acts a few cycles of its own clock after the pin falls, so each has its own points.
    for (int which = 0; which < 3; which++) begin
      if (which == 0)
        offsets = '{9.513, 19.263, 20.763, 22.263, 23.763, 25.263};
      else if (which == 1)
        offsets = '{13.263, 16.263, 19.263, 22.263};
      else
        offsets = '{5.513, 9.513, 19.513, 29.513, 39.513};
      foreach (offsets[step]) begin
        real         sent;
        real         offset;
        int          queue;
        bit          to_slow;
        logic [31:0] select;
        logic [31:0] again;
        bit          written;
        string       what;
        queue = 32 + 8 * which + step;
        offset = offsets[step];
        to_slow = !use_slow;
        what = $sformatf("%s reset %0.1f ns into a switch to %s", which == 0 ? "core" : which == 1 ? "memory" : "ring",
                         offset, to_slow ? "SLOW" : "FAST");
        void'(send_notice(queue, 3));
        wait_sources();
        if (which == 1) begin
          u_memory.pause_returns = 1'b1;
          for (int waited = 0; u_memory.outstanding == 0 && waited < 200; waited++)
            wait_cycles(1);
          if (u_memory.outstanding == 0)
            bench_fail($sformatf("%s: no read in flight, the test misses its case", what));
        end
        hold_ports();
        sent = u_ring.last_own_sent_time;
        written = 1'b0;
        fork
          begin
            u_ring.access(RING_WRITE, REG_CLOCK_SELECT, 32'(to_slow), data, ok);
            written = 1'b1;
          end
        join_none
        wait (u_ring.last_own_sent_time != sent);
        if (offset > $realtime - u_ring.last_own_sent_time)
          #(offset - ($realtime - u_ring.last_own_sent_time));
        ports_must_be_closed = 1'b0;
        reset_pulse(which == 0, which == 1, which == 2, RESET_MIN_NS, which == 1, what);
        u_memory.pause_returns = 1'b0;
        wait (written);

        // the select settles and stays
        for (int polls = 0; ; polls++) begin
          u_ring.read_register(REG_CLOCK_SELECT, select);
          if (!select[8])
            break;
          if (polls > 50)
            bench_fail($sformatf("%s: CLOCK_SELECT busy after 50 polls (%h)", what, select));
        end
        if (which != 2 && (select & 32'h111) != (to_slow ? 32'h011 : 32'h000))
          bench_fail($sformatf("%s: CLOCK_SELECT reads %h, the switch did not go on", what, select));
        if (which == 2 && select[0] != select[4])
          bench_fail($sformatf("%s: CLOCK_SELECT reads %h, the request differs from the mux's select", what, select));
        repeat (6)
          @(negedge ring_clk);
        u_ring.read_register(REG_CLOCK_SELECT, again);
        if ((again & 32'h111) != (select & 32'h111))
          bench_fail($sformatf("%s: CLOCK_SELECT moved from %h to %h", what, select, again));

        $display("%s: CLOCK_SELECT %h after the reset", what, select & 32'h111);
        use_slow = select[4];
        wait_cycles(8);
        if (which == 2) begin
          expect_register(REG_PORT_HOLD, 32'h1, 32'h0, $sformatf("PORT_HOLD after %s", what));
          hold_active = 1'b0;
        end else begin
          release_ports();
        end
        for (int waited = 0; u_memory.dropped_count() > 0; waited++) begin
          wait_cycles(1);
          if (waited > 2000)
            bench_fail($sformatf("%s: %0d lost reads not sent again", what, u_memory.dropped_count()));
        end
        void'(send_notice(queue, 3));
        wait_sources();
        poll_hit(queue, REFILL_WAIT, what);
      end
    end
    drain("single resets in a switch");
    if (use_slow)
      switch_clock(1'b0, 31);
    check_counters(1'b0, "single resets in a switch");
  endtask

  task automatic test_clock_switch();
    traffic_queues = 128;
    traffic_notice_percent = 50;
    traffic_command_percent = 90;
    traffic_on = 1'b1;
    wait_cycles(500);

    // a clock-select write with open ports is stored and waits for the hold
    u_ring.write_register(REG_CLOCK_SELECT, 32'd1);
    expect_register(REG_CLOCK_SELECT, 32'h011, 32'h001, "CLOCK_SELECT written with open ports");
    wait_cycles(600);
    expect_register(REG_CLOCK_SELECT, 32'h011, 32'h001, "CLOCK_SELECT with open ports after 600 cycles");

    switch_clock(1'b1, 17);
    wait_cycles(800);
    switch_clock(1'b0, 18);
    wait_cycles(800);
    switch_clock(1'b1, 19);
    wait_cycles(300);
    switch_clock(1'b0, 20);
    wait_cycles(500);
    traffic_on = 1'b0;
    drain("clock switch");
    check_counters(1'b1, "clock switch");
    $display("FIGURE hold_take_with_d5 %0d", hold_takes_with_d5);
    if (hold_takes_with_d5 == 0)
      bench_fail({"clock switch: no response was taken under a port hold with D5 full and the buffer empty, ",
                  "the test misses its case"});
  endtask

  task automatic test_backpressure();
    longint low_before;
    traffic_queues = 96;
    traffic_notice_percent = 60;
    traffic_command_percent = 100;
    traffic_on = 1'b1;
    wait_cycles(600);

    // responses held back
    low_before = deq_ready_low_seen;
    rsp_hold_low = 1'b1;
    wait_cycles(600);
    if (deq_ready_low_seen == low_before)
      bench_fail("backpressure: deq_ready never fell while rsp_ready was held low");
    $display("backpressure: %0d commands waiting for rsp_ready", u_model.pending_count());
    rsp_hold_low = 1'b0;
    wait_cycles(300);

    // reads held back
    u_memory.hold_ready_low = 1'b1;
    wait_cycles(1000);
    u_memory.hold_ready_low = 1'b0;
    wait_cycles(300);

    // returns held back by the controller
    u_memory.pause_returns = 1'b1;
    wait_cycles(800);
    u_memory.pause_returns = 1'b0;
    wait_cycles(300);

    // ring output held back with messages queued
    u_ring.passing_percent = 80;
    u_ring.hold_out_ready_low = 1'b1;
    repeat (60)
      @(negedge ring_clk);
    u_ring.hold_out_ready_low = 1'b0;
    u_ring.passing_percent = 0;
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ring after back-pressure");

    // everything at once, in random bursts
    for (int i = 0; i < 8; i++) begin
      rsp_ready_percent = random_range(10, 100);
      u_memory.ready_percent = random_range(10, 100);
      u_ring.out_ready_percent = random_range(10, 100);
      u_ring.passing_percent = 30;
      wait_cycles(random_range(100, 400));
    end
    rsp_ready_percent = 100;
    u_memory.ready_percent = 100;
    u_ring.out_ready_percent = 100;
    u_ring.passing_percent = 0;
    traffic_on = 1'b0;
    drain("backpressure");
    check_counters(1'b1, "backpressure");
  endtask

  // REFILL FAIRNESS
  string fairness_misses [$];

  // Every packet of 64 queues spread over 0 to 255 is noticed first, and the queues are then
  // dequeued in a fixed round robin, one command every second cycle whatever the answers. A
  // fixed-priority pick of the next extension read lets the low queues pass the high ones.
  task automatic fairness_mix(int percent, int packets, string what);
    int     queues [64];
    int     turn;
    longint start;
    for (int i = 0; i < 64; i++)
      queues[i] = i * 255 / 63;
    multi_cell_percent = percent;
    for (int round = 0; round < packets; round++)
      foreach (queues[i])
        void'(send_notice(queues[i], random_cells(1)));
    wait_sources();

    u_model.hit_bound = LIVENESS_BOUND;
    u_model.hit_start = last_notice_edge;
    u_model.longest_hit_wait = 0;
    u_model.longest_hit_queue = -1;
    $display("%s: %0d packets in 64 queues, notices ended at edge %0d", what, u_model.total_packets, last_notice_edge);
    turn = 0;
    start = edge_count;
    while (u_model.total_packets > 0) begin
      send_command(queues[turn], OP_DEQUEUE, EXPECT_ANY);
      turn = (turn + 1) % 64;
      wait_cycles(2);
      if (edge_count - start > 60000)
        bench_fail($sformatf("%s: %0d packets left after %0d cycles of dequeues", what, u_model.total_packets,
                             edge_count - start));
    end
    wait_responses();
    u_model.hit_bound = 0;
    $display("%s: emptied in %0d cycles, longest wait for a hit %0d core cycles (queue %0d)", what, edge_count - start,
             u_model.longest_hit_wait, u_model.longest_hit_queue);
    $display("FIGURE hit_wait_cycles_multi_cell_%0d %0d", percent, u_model.longest_hit_wait);
  endtask

  task automatic test_extension_fairness();
    int percents [$];
    int packets;
    int chosen;
    u_memory.latency_min = 11;
    u_memory.latency_max = 11;
    packets = 30;
    void'($value$plusargs("packets=%d", packets));
    if ($value$plusargs("multi_cell_percent=%d", chosen))
      percents.push_back(chosen);
    else
      percents = '{100, 80};
    foreach (percents[i]) begin
      int misses_before;
      misses_before = u_model.hit_misses;
      fairness_mix(percents[i], packets, $sformatf("extension fairness, %0d%% multi-cell", percents[i]));
      if (u_model.hit_misses > misses_before)
        $display("extension fairness, %0d%% multi-cell: %0d not ready answers beyond %0d core cycles", percents[i],
                 u_model.hit_misses - misses_before, LIVENESS_BOUND);
    end
    if (u_model.hit_misses > 0)
      fairness_misses.push_back($sformatf("extension fairness: %0d not ready answers beyond %0d core cycles, the first at %s",
                                          u_model.hit_misses, LIVENESS_BOUND, u_model.first_hit_miss));
    check_counters(1'b1, "extension fairness");
  endtask

  // Random notices to 160 queues that fill from empty make link rewrites frequent, so many
  // returns pass through the reorder buffer. A fixed-priority read-back of the buffer lets the
  // low walkers' words pass a high walker's word. The rewrites thin out once the queues hold
  // four words, so the run repeats the fill from empty after a core reset.
  task automatic test_reorder_fairness(int seed);
    int     rounds;
    int     length;
    int     misses_before;
    longint start;
    u_memory.latency_min = 11;
    u_memory.latency_max = 11;
    multi_cell_percent = 50;
    rounds = 3;
    length = 3000;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("cycles=%d", length));
    u_model.core_period = fast_period;
    u_model.longest_cached_wait = 0;
    misses_before = u_model.cached_misses;
    for (int round = 0; round < rounds; round++) begin
      longint notices_before;
      longint commands_before;
      if (round > 0)
        reset_pulse(1'b1, 1'b0, 1'b0, RESET_MIN_NS, 1'b0, "reorder fairness");
      notices_before = notices_accepted;
      commands_before = commands_accepted;
      u_model.cached_bound = RETURN_BOUND;
      start = edge_count;
      while (edge_count - start < length) begin
        if (notice_queue.size() < 2 && chance(40))
          void'(send_notice(random_range(0, 159), random_cells(1)));
        if (command_queue.size() < 2 && chance(10))
          send_command(random_range(0, 159), chance(85) ? OP_DEQUEUE : OP_PEEK, EXPECT_ANY);
        wait_cycles(1);
      end
      wait_responses();
      u_model.cached_bound = 0;
      $display("reorder fairness, round %0d: %0d notices and %0d commands in %0d cycles, %0d packets queued", round,
               notices_accepted - notices_before, commands_accepted - commands_before, length, u_model.total_packets);
    end
    $display("reorder fairness, seed %0d: longest not ready after a return %0d core cycles", seed,
             u_model.longest_cached_wait);
    $display("FIGURE returned_not_ready_cycles_seed_%0d %0d", seed, u_model.longest_cached_wait);
    if (u_model.cached_misses > misses_before)
      fairness_misses.push_back($sformatf("reorder fairness, seed %0d: %0d not ready answers beyond %0d core cycles after the return, the first at %s",
                                          seed, u_model.cached_misses - misses_before, RETURN_BOUND,
                                          u_model.first_cached_miss));
    u_model.first_cached_miss = "";
    drain("reorder fairness");
    check_counters(1'b1, "reorder fairness");
  endtask

  // Both fairness cases in one run. The extension case comes first, and each seed of the
  // reorder case follows after a core reset. A miss is reported at the end, so that every
  // case runs.
  task automatic test_fairness(int seed, int seeds);
    test_extension_fairness();
    for (int i = 0; i < seeds; i++) begin
      next_part("reorder_fairness", seed + i);
      test_reorder_fairness(seed + i);
    end
  endtask

  task automatic fairness_verdict();
    string line;
    if (fairness_misses.size() == 0)
      return;
    line = fairness_misses[0];
    for (int i = 1; i < fairness_misses.size(); i++)
      line = {line, " | ", fairness_misses[i]};
    bench_fail(line);
  endtask

  // MODEL CASES
  // Directed tests of the protocol models' findings. Each case prints one line, and a missed
  // outcome is counted so that the later cases still run.
  string case_selection = "";
  string case_misses = "";
  int    case_miss_count = 0;
  bit    peeking = 1'b0;
  int    peek_queue = 0;

  function automatic bit case_selected(string name);
    if (case_selection == "")
      return 1'b1;
    for (int i = 0; i + name.len() <= case_selection.len(); i++)
      if (case_selection.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void case_miss(string name, string reason);
    $display("%0.3f ns %s miss: %s", $realtime, name, reason);
    case_miss_count++;
  endfunction

  function automatic void case_report(string name, string title, int misses_before, string detail);
    int misses;
    misses = case_miss_count - misses_before;
    $display("model case %s %s: %s, longest wait for a hit %0d cycles, %s", name, title, detail, longest_poll,
             misses == 0 ? "pass" : $sformatf("FAIL (%0d misses)", misses));
    longest_poll = 0;
    if (misses > 0)
      case_misses = {case_misses, " ", name};
  endfunction

  function automatic void expect_reads(string name, logic [31:0] address, int count, string what);
    if (u_memory.reads_of(address) != count)
      case_miss(name, $sformatf("%s at %h read %0d times, expected %0d", what, address, u_memory.reads_of(address),
                                count));
  endfunction

  // Peeks of one cached head keep its bank busy in every cycle.
  initial begin
    forever begin
      @(core_tick);
      if (peeking && command_queue.size() < 2)
        send_command(peek_queue, OP_PEEK, EXPECT_HIT);
    end
  end

  task automatic wait_read(logic [31:0] address, string what);
    for (int waited = 0; u_memory.reads_of(address) == 0; waited++) begin
      wait_cycles(1);
      if (waited > 2000)
        bench_fail($sformatf("%s: word %h never read", what, address));
    end
  endtask

  task automatic wait_returned(logic [31:0] address, string what);
    for (int waited = 0; !u_memory.returned(address); waited++) begin
      wait_cycles(1);
      if (waited > 2000)
        bench_fail($sformatf("%s: return of %h never transferred", what, address));
    end
  endtask

  // Dequeues until empty: every packet must hit once, in order, within the refill time.
  task automatic empty_queue(int q, string what, int bound = REFILL_WAIT);
    while (u_model.queue_size(q) > 0)
      poll_hit(q, bound, what);
    send_command(q, OP_DEQUEUE, EXPECT_EMPTY);
    wait_responses();
  endtask

  task automatic case_unbind_notice();
    int misses;
    misses = case_miss_count;
    u_memory.latency_min = 1;
    u_memory.latency_max = 1;
    for (int k = 0; k < 2; k++) begin
      int cells;
      cells = (k == 0) ? 1 : 4;
      for (int offset = 0; offset <= 12; offset++) begin
        notice_t first;
        logic [31:0] second;
        first = make_notice(5, 1);
        send_notice_record(first);
        wait_returned(first.address, "T1");
        wait_cycles(offset);
        second = send_notice(5, cells);
        wait_sources();
        empty_queue(5, $sformatf("T1 offset %0d", offset));
        expect_reads("T1", second, 1, $sformatf("B (offset %0d, %0d cells)", offset, cells));
        if (cells >= 3)
          expect_reads("T1", second + 32'd1, 1, "B's extension");
      end
    end
    u_memory.latency_min = 8;
    u_memory.latency_max = 8;
    case_report("T1", "notice in the cycle of an unbind", misses, "B sent 0 to 12 cycles after A's return, one and four cells");
  endtask

  task automatic case_back_to_back();
    int misses;
    misses = case_miss_count;
    for (int gap = 0; gap <= 3; gap++) begin
      for (int k = 0; k < 2; k++) begin
        logic [31:0] first;
        logic [31:0] second;
        longint first_edge;
        longint notices_before;
        notices_before = notices_accepted;
        first = send_notice(9, 1);
        if (gap == 0) begin
          second = send_notice(9, (k == 0) ? 2 : 4);
        end else begin
          while (notices_accepted == notices_before)
            wait_cycles(1);
          wait_cycles(gap - 1);
          second = send_notice(9, (k == 0) ? 2 : 4);
        end
        while (notices_accepted < notices_before + 1)
          wait_cycles(1);
        first_edge = last_notice_edge;
        wait_sources();
        if (last_notice_edge - first_edge != gap + 1)
          case_miss("T2", $sformatf("notices %0d edges apart, the case needs %0d", last_notice_edge - first_edge, gap + 1));
        empty_queue(9, $sformatf("T2 gap %0d", gap));
        expect_reads("T2", first, 1, "A");
        expect_reads("T2", second, 1, "B");
      end
    end
    case_report("T2", "notices back to back", misses, "0 to 3 idle cycles between A and B");
  endtask

  task automatic case_dequeue_at_retire();
    int misses;
    int low;
    int high;
    misses = case_miss_count;
    low = 1000;
    high = -1000;
    for (int delay = -3; delay <= 11; delay++) begin
      logic [31:0] first;
      notice_t second;
      int offset;
      first = send_notice(3, 1);
      wait_returned(first, "T3");
      wait_cycles(30);
      second = make_notice(3, 4);
      u_memory.hold_return(second.address);
      send_notice_record(second);
      wait_read(second.address, "T3");
      wait_cycles(20);
      if (delay < 0) begin
        send_command(3, OP_DEQUEUE, EXPECT_HIT);
        wait_cycles(-delay);
        u_memory.release_return(second.address);
      end else begin
        u_memory.release_return(second.address);
        wait_cycles(delay);
        send_command(3, OP_DEQUEUE, EXPECT_HIT);
      end
      wait_responses();
      offset = int'($floor((last_command_time - u_memory.return_time[second.address]) / fast_period + 0.5));
      low = (offset < low) ? offset : low;
      high = (offset > high) ? offset : high;
      empty_queue(3, $sformatf("T3 offset %0d", offset));
      expect_reads("T3", second.address + 32'd1, 1, $sformatf("B's extension (offset %0d)", offset));
    end
    case_report("T3", "dequeue as a multi-cell word arrives", misses,
                $sformatf("dequeue of A %0d to %0d cycles from B's return", low, high));
  endtask

  // Sixteen new heads with held extension returns fill the tracker.
  task automatic fill_tracker(int first_queue, ref logic [31:0] held [$], input string what);
    for (int q = first_queue; q < first_queue + 16; q++) begin
      notice_t notice;
      notice = make_notice(q, 5);
      u_memory.hold_return(notice.address + 32'd1);
      held.push_back(notice.address + 32'd1);
      send_notice_record(notice);
    end
    wait_sources();
    foreach (held[i])
      wait_read(held[i], what);
  endtask

  task automatic case_reserved_head();
    int misses;
    misses = case_miss_count;
    for (int variant = 0; variant < 2; variant++) begin
      int q;
      int blocker;
      notice_t words [$];
      logic [31:0] held [$];
      int cells_list [6];
      cells_list = '{1, 4, 1, 2, 1, 3};
      q = variant;
      blocker = 200 + variant;
      void'(send_notice(blocker, 1));
      foreach (cells_list[i])
        words.push_back(make_notice(q, cells_list[i]));
      u_memory.hold_return(words[2].address);
      foreach (words[i])
        send_notice_record(words[i]);
      wait_read(words[2].address, "T4");
      wait_returned(words[1].address, "T4");
      wait_cycles(30);
      fill_tracker(100 + 16 * variant, held, "T4");
      wait_cycles(20);

      // dequeue A, then keep A's old bank busy while C returns
      send_command(q, OP_DEQUEUE, EXPECT_HIT);
      wait_sources();
      peek_queue = blocker;
      peeking = 1'b1;
      wait_cycles(4 + 16 * variant);
      u_memory.release_return(words[2].address);
      wait_cycles(20);
      foreach (held[i])
        u_memory.release_return(held[i]);
      wait_cycles(40);
      peeking = 1'b0;
      wait_responses();

      empty_queue(q, "T4");
      expect_reads("T4", words[1].address + 32'd1, 1, "B's extension");
      foreach (words[i])
        expect_reads("T4", words[i].address, 1, $sformatf("word %0d", i));
      for (int other = 100 + 16 * variant; other < 116 + 16 * variant; other++)
        empty_queue(other, "T4 tracker queues");
      empty_queue(blocker, "T4 blocker");
    end
    case_report("T4", "refill behind a reserved head", misses, "tracker full, A's old bank busy, two banks");
  endtask

  task automatic case_notice_last_read();
    int misses;
    misses = case_miss_count;
    for (int k = 0; k < 2; k++) begin
      notice_t first;
      logic [31:0] second;
      first = make_notice(7, 1);
      u_memory.hold_return(first.address, 1'b1);
      send_notice_record(first);
      wait_read(first.address, "T5");
      second = send_notice(7, (k == 0) ? 2 : 4);
      wait_sources();
      wait_cycles(10);
      u_memory.release_return(first.address);
      wait_returned(first.address, "T5");
      empty_queue(7, "T5");
      expect_reads("T5", second, 1, "B");
    end
    case_report("T5", "notice while the last read is out", misses, "A returned with B's address as its link");
  endtask

  task automatic case_stale_link();
    int misses;
    misses = case_miss_count;
    for (int variant = 0; variant < 2; variant++) begin
      notice_t first;
      notice_t second;
      first = make_notice(2, 2);
      second = make_notice(2, 4);
      if (variant == 1)
        u_memory.hold_return(first.address);
      send_notice_record(first);
      wait_read(first.address, "T6");
      if (variant == 0) begin
        wait_returned(first.address, "T6");
        wait_cycles(40);
        if (!u_memory.was_read_as_tail(first.address))
          case_miss("T6", "A was not read while it was the tail");
      end
      send_notice_record(second);
      wait_sources();
      if (variant == 1) begin
        wait_cycles(10);
        u_memory.release_return(first.address);
      end
      wait_returned(second.address, "T6");
      wait_cycles(40);
      send_command(2, OP_DEQUEUE, EXPECT_HIT);
      empty_queue(2, "T6");
      expect_reads("T6", second.address + 32'd1, 1, "B's extension");
      expect_reads("T6", first.word[79:48] + 32'd1, 0, "A's old link plus one");
    end
    case_report("T6", "stale link", misses, "B noticed after and before A's return");
  endtask

  // A return is held in the reorder buffer by peeks of a head in the same bank while the
  // memory side is reset. Queue q must be empty and at slot 0, so that its word lands in bank
  // q mod 4, and blocker must hold one cached word at slot 0 in the same bank. Reads of queues
  // other to other + 2 are kept at the memory, because the block scans for replay only up to
  // the last read that is out, in tag order.
  task automatic reorder_reset(int q, int blocker, int other, string what);
    logic [31:0] address;
    notice_t     outside [3];
    logic [31:0] taken_before;
    logic [31:0] taken_after;
    u_ring.read_register(REG_COUNTERS + 8'd7, taken_before);
    peek_queue = blocker;
    peeking = 1'b1;
    wait_cycles(4);
    address = send_notice(q, 1);
    wait_returned(address, what);
    foreach (outside[i]) begin
      outside[i] = make_notice(other + i, 1);
      u_memory.hold_return(outside[i].address);
      send_notice_record(outside[i]);
    end
    foreach (outside[i])
      wait_read(outside[i].address, what);
    u_ring.read_register(REG_COUNTERS + 8'd7, taken_after);
    reset_pulse(1'b0, 1'b1, 1'b0, RESET_MIN_NS, 1'b1, what);
    foreach (outside[i])
      u_memory.release_return(outside[i].address);
    wait_cycles(40);
    peeking = 1'b0;
    wait_responses();
    if (taken_after == taken_before)
      bench_fail($sformatf("%s: the return was not taken before the memory reset, the test misses its case", what));
    empty_queue(q, what, int'(LIVENESS_BOUND));
    foreach (outside[i]) begin
      empty_queue(other + i, what, int'(LIVENESS_BOUND));
      expect_reads(what, outside[i].address, 2, "word lost in the memory reset");
    end
    expect_reads(what, address, 1, "word held in the reorder buffer");
  endtask

  task automatic case_memory_reset();
    int misses;
    int queues [$];
    misses = case_miss_count;
    u_memory.latency_min = 6;
    u_memory.latency_max = 20;
    u_memory.reorder = 1'b1;
    for (int offset = 0; offset <= 10; offset++) begin
      longint returns_before;
      for (int q = 128; q < 132; q++)
        for (int i = 0; i < 3; i++)
          void'(send_notice(q, random_cells(0)));
      wait_cycles(20);
      for (int i = 0; i < 8; i++)
        send_command(128 + (i % 4), OP_DEQUEUE, EXPECT_ANY);
      returns_before = u_memory.return_count;
      while (u_memory.return_count == returns_before)
        wait_cycles(1);
      wait_cycles(offset);
      reset_pulse(1'b0, 1'b1, 1'b0, RESET_MIN_NS, 1'b1, $sformatf("T7 offset %0d", offset));
      for (int waited = 0; u_memory.dropped_count() > 0; waited++) begin
        wait_cycles(1);
        if (waited > 2000) begin
          case_miss("T7", $sformatf("%0d lost reads not sent again", u_memory.dropped_count()));
          break;
        end
      end
      for (int q = 128; q < 132; q++)
        empty_queue(q, $sformatf("T7 offset %0d", offset), int'(LIVENESS_BOUND));
    end
    u_memory.latency_min = 8;
    u_memory.latency_max = 8;
    u_memory.reorder = 1'b0;
    wait_returned(send_notice(141, 1), "T7 blocker");
    wait_cycles(40);
    reorder_reset(137, 141, 145, "T7 reorder buffer");
    case_report("T7", "memory reset beside a taken return", misses,
                "reset 0 to 10 cycles after a return, and with a word held in the reorder buffer");
  endtask

  task automatic case_core_reset();
    int misses;
    bit old_tag [256];
    bit reused;
    longint reads_before;
    misses = case_miss_count;
    u_memory.stale_hold_ns = 60.0;
    for (int q = 24; q < 30; q++)
      for (int i = 0; i < 2; i++)
        void'(send_notice(q, random_cells(0)));
    u_memory.pause_returns = 1'b1;
    wait_sources();
    for (int waited = 0; u_memory.outstanding < 8 && waited < 600; waited++)
      wait_cycles(1);
    for (int tag = 0; tag < 256; tag++)
      old_tag[tag] = u_memory.busy[tag];
    if (u_memory.outstanding < 4)
      case_miss("T8", $sformatf("only %0d reads at the memory before the reset", u_memory.outstanding));
    reset_pulse(1'b1, 1'b0, 1'b0, RESET_MIN_NS, 1'b1, "T8");
    u_memory.pause_returns = 1'b0;
    for (int q = 24; q < 30; q++)
      for (int i = 0; i < 2; i++)
        void'(send_notice(q, random_cells(0)));
    reused = 1'b0;
    reads_before = u_memory.reads_total;
    for (int waited = 0; waited < 300; waited++) begin
      wait_cycles(1);
      if (u_memory.reads_total != reads_before) begin
        reads_before = u_memory.reads_total;
        if (old_tag[u_memory.last_read_tag])
          reused = 1'b1;
      end
    end
    if (u_memory.stale_returns == 0)
      case_miss("T8", "no return of an old read was offered after the reset");
    if (!reused)
      case_miss("T8", "no new read reused a tag of an old read");
    for (int q = 0; q < 256; q++)
      if (u_model.queue_size(q) > 0)
        empty_queue(q, "T8", int'(LIVENESS_BOUND));
    u_memory.stale_hold_ns = 0.0;
    case_report("T8", "core reset with reads out", misses,
                $sformatf("%0d old returns after the reset", u_memory.stale_returns));
  endtask

  task automatic case_walker_rebind();
    int misses;
    misses = case_miss_count;
    for (int variant = 0; variant < 2; variant++) begin
      int q;
      int blocker;
      logic [31:0] addresses [$];
      q = (variant == 0) ? 4 : 44;
      blocker = (variant == 0) ? 212 : 216;
      wait_returned(send_notice(blocker, 1), "T9 blocker");
      wait_cycles(40);
      peek_queue = blocker;
      peeking = 1'b1;
      wait_cycles(4);
      for (int i = 0; i < 4 + variant; i++)
        addresses.push_back(send_notice(q, random_cells(0)));
      wait_returned(addresses[0], "T9");
      wait_cycles(60);
      for (int i = 0; i < 3; i++)
        addresses.push_back(send_notice(q, random_cells(0)));
      while (notice_queue.size() > 0 || ntc_valid_drive)
        wait_cycles(1);
      wait_cycles(40);
      peeking = 1'b0;
      wait_responses();
      empty_queue(q, "T9");
      foreach (addresses[i])
        expect_reads("T9", addresses[i], 1, $sformatf("word %0d", i));
      empty_queue(blocker, "T9 blocker");
    end
    case_report("T9", "refill while the bank is busy", misses, "four and five words, three more noticed while bound");
  endtask

  // A dequeue meets the retire of a multi-cell word behind one to three cached words. The
  // queues are 65, 129 and 193, so that each fill level uses another group of the queue
  // table's select predecode. The release is moved by four core cycles in every other trial,
  // because the retire lands one cycle earlier or later with the phase of mem_clk.
  task automatic case_dequeue_at_fill();
    int misses;
    int low;
    int high;
    misses = case_miss_count;
    low = 1000;
    high = -1000;
    for (int fill = 1; fill <= 3; fill++) begin
      int q;
      q = 64 * fill + 1;
      for (int trial = 0; trial < 10; trial++) begin
        int delay;
        notice_t words [$];
        notice_t last;
        int offset;
        for (int i = 0; i < fill; i++)
          words.push_back(make_notice(q, random_range(1, 2)));
        last = make_notice(q, 4);
        u_memory.hold_return(last.address);
        foreach (words[i])
          send_notice_record(words[i]);
        send_notice_record(last);
        wait_read(last.address, "T10");
        foreach (words[i])
          wait_returned(words[i].address, "T10");
        delay = 5 + trial / 2;
        wait_cycles(20 + 4 * (trial % 2));
        u_memory.release_return(last.address);
        wait_cycles(delay);
        send_command(q, OP_DEQUEUE, EXPECT_HIT);
        wait_responses();
        offset = int'($floor((last_command_time - u_memory.return_time[last.address]) / fast_period + 0.5));
        low = (offset < low) ? offset : low;
        high = (offset > high) ? offset : high;
        empty_queue(q, $sformatf("T10 fill %0d offset %0d", fill, offset));
        expect_reads("T10", last.address + 32'd1, 1, $sformatf("the last word's extension (fill %0d)", fill));
      end
    end
    case_report("T10", "dequeue as a word retires behind cached words", misses,
                $sformatf("fill 1 to 3, dequeue %0d to %0d cycles from the return", low, high));
  endtask

  task automatic test_model_cases();
    void'($value$plusargs("cases=%s", case_selection));
    u_memory.single_read = 1'b1;
    if (case_selected("T1")) case_unbind_notice();
    if (case_selected("T2")) case_back_to_back();
    if (case_selected("T3")) case_dequeue_at_retire();
    if (case_selected("T4")) case_reserved_head();
    if (case_selected("T5")) case_notice_last_read();
    if (case_selected("T6")) case_stale_link();
    if (case_selected("T7")) case_memory_reset();
    if (case_selected("T8")) case_core_reset();
    if (case_selected("T9")) case_walker_rebind();
    if (case_selected("T10")) case_dequeue_at_fill();
    if (case_miss_count > 0)
      bench_fail($sformatf("model cases:%s failed", case_misses));
  endtask

  // RUN
  real watchdog_ns = 200000.0;

  initial begin
    #(watchdog_ns);
    bench_fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
  end

  // A run of several parts seeds each part as its own run would be and resets the core before
  // it. The earlier parts' words are forgotten, so that an address drawn again is a new word.
  function automatic void seed_random(string test, int seed);
    random_state = mix64(64'(seed) * 64'd1_000_003 + 64'(test.len()));
    u_memory.random_state = mix64(random_state + 64'd17);
    u_ring.random_state = mix64(random_state + 64'd29);
  endfunction

  task automatic next_part(string test, int seed);
    wait_quiet();
    $display("next part: %s, seed %0d, after a core reset", test, seed);
    seed_random(test, seed);
    reset_pulse(1'b1, 1'b0, 1'b0, RESET_MIN_NS, 1'b0, "next part");
    address_used.delete();
    u_memory.forget_words();
    wait_cycles(40);
  endtask

  initial begin
    string test;
    int seed;
    int seeds;
    if (!$value$plusargs("test=%s", test))
      test = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench_log::verbose = $test$plusargs("verbose");
    if ($value$plusargs("debug_from=%f", debug_from))
      debug_to = debug_from + 200.0;
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 1;
    // The fairness run begins with the extension case, seeded as that case's own run.
    seed_random((test == "fairness") ? "extension_fairness" : test, seed);
    $display("test %s, seed %0d, core_fast period %0.4f ns, %0d walkers", test, seed, fast_period, WALKERS);
    initial_reset();
    case (test)
      "directed":           test_directed();
      "random":
        for (int i = 0; i < seeds; i++) begin
          if (i > 0)
            next_part("random", seed + i);
          test_random(seed + i);
        end
      "burst":              test_burst();
      "workload":           test_workload();
      "reset_core":         test_reset_core();
      "reset_mem":          test_reset_mem();
      "reset_ring":         test_reset_ring();
      "reset_all":          test_reset_all();
      "clock_switch":       test_clock_switch();
      "backpressure":       test_backpressure();
      "model_cases":        test_model_cases();
      "extension_fairness": test_extension_fairness();
      "reorder_fairness":
        for (int i = 0; i < seeds; i++) begin
          if (i > 0)
            next_part("reorder_fairness", seed + i);
          test_reorder_fairness(seed + i);
        end
      "fairness":           test_fairness(seed, seeds);
      default:              bench_fail($sformatf("unknown test %s", test));
    endcase
    fairness_verdict();
    $display("%0d responses, %0d hits, %0d not ready, %0d reads, at most %0d reads in flight, %0d returns sent again from the return crossing",
             u_model.run_responses, u_model.run_hits, u_model.run_not_ready, u_memory.reads_total,
             u_memory.max_outstanding, u_memory.crossing_replays);
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
