`timescale 1ns/1ps
module dqp_ring_driver
  import dqp_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [47:0] ring_out_data
);

  // SETTINGS
  int out_ready_percent = 100;
  bit hold_out_ready_low = 0;
  int passing_percent = 0;            // chance per cycle of a message for another station
  int timeout_cycles = 1000;
  logic [63:0] random_state = 64'd11;

  typedef struct packed {
    logic        own;                 // answered by this station
    logic [1:0]  kind;
    logic [47:0] message;
    logic [31:0] transaction;
  } expected_t;

  logic [47:0] send_queue [$];
  int          send_transaction [$];
  expected_t   expected [$];
  bit          done [int];
  bit          aborted [int];
  logic [31:0] result [int];
  int          next_transaction = 0;
  longint      cycle = 0;
  longint      passed_messages = 0;
  longint      own_answers = 0;
  real         last_own_sent_time = -1.0;
  bit          reset_seen = 1'b0;

  // PORT DRIVE AND SAMPLES
  logic        in_valid_drive = 1'b0;
  logic [47:0] in_data_drive = '0;
  logic        out_ready_drive = 1'b0;

  assign ring_in_valid = in_valid_drive & ring_rst_n;
  assign ring_in_data = in_data_drive;
  assign ring_out_ready = out_ready_drive;

  logic        sampled_in_valid = 1'b0;
  logic        sampled_in_ready = 1'b0;
  logic [47:0] sampled_in_data = '0;
  logic        sampled_out_valid = 1'b0;
  logic        sampled_out_ready = 1'b0;
  logic [47:0] sampled_out_data = '0;
  real         sample_time = 0.0;
  real         posedge_time = 0.0;
  real         reset_fall = 0.0;
  real         reset_rise = -1.0e9;

  int          reset_edges = 0;

  always @(posedge ring_clk) begin
    posedge_time = $realtime;
    if (!ring_rst_n)
      reset_edges++;
  end

  always @(negedge ring_rst_n) begin
    reset_fall = $realtime;
    reset_edges = 0;
  end

  always @(posedge ring_rst_n)
    reset_rise = $realtime;

  function automatic logic [31:0] random32();
    random_state = random_state + RANDOM_STEP;
    return mix64(random_state)[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && expected.size() == 0 && !in_valid_drive;
  endfunction

  // MESSAGES FOR OTHER STATIONS
  function automatic logic [47:0] passing_message();
    logic [1:0] kind;
    logic [5:0] hops;
    kind = 2'(random32());
    if (kind <= RING_WRITE)
      hops = 6'(random_range(1, 3));
    else
      hops = 6'(random32());
    return {kind, hops, 8'(random32()), random32()};
  endfunction

  // TRANSFERS
  function automatic void message_sent(logic [47:0] message, int transaction);
    logic [1:0] kind;
    logic [5:0] hops;
    kind = message[47:46];
    hops = message[45:40];
    trace(8'd5, 256'(message));
    if (kind <= RING_WRITE && hops == 0)
      last_own_sent_time = posedge_time;
    if (kind <= RING_WRITE && hops == 0)
      expected.push_back('{own: 1'b1, kind: (kind == RING_READ) ? RING_READ_RESPONSE : RING_WRITE_ACK,
                           message: message, transaction: 32'(transaction)});
    else if (kind <= RING_WRITE)
      expected.push_back('{own: 1'b0, kind: kind, message: {kind, hops - 6'd1, message[39:0]},
                           transaction: 32'(transaction)});
    else
      expected.push_back('{own: 1'b0, kind: kind, message: message, transaction: 32'(transaction)});
  endfunction

  function automatic void message_received(logic [47:0] message);
    expected_t entry;
    trace(8'd6, 256'(message));
    if (expected.size() == 0) begin
      if (!ring_rst_n)
        return;
      bench_fail($sformatf("ring_out: message %h that nothing asked for", message));
    end
    entry = expected.pop_front();
    if (entry.own) begin
      if (message[47:46] != entry.kind || message[39:32] != entry.message[39:32])
        bench_fail($sformatf("ring_out: answer %h to request %h has the wrong kind or register", message, entry.message));
      own_answers++;
      result[int'(entry.transaction)] = message[31:0];
      done[int'(entry.transaction)] = 1'b1;
    end else begin
      if (message != entry.message)
        bench_fail($sformatf("ring_out: passed message %h, expected %h (messages pass in order)", message, entry.message));
      passed_messages++;
    end
  endfunction

  function automatic void abort_all();
    foreach (send_transaction[i])
      if (send_transaction[i] >= 0) begin
        aborted[send_transaction[i]] = 1'b1;
        done[send_transaction[i]] = 1'b1;
      end
    foreach (expected[i])
      if (expected[i].own) begin
        aborted[int'(expected[i].transaction)] = 1'b1;
        done[int'(expected[i].transaction)] = 1'b1;
      end
    send_queue.delete();
    send_transaction.delete();
    in_valid_drive = 1'b0;
  endfunction

  // RING CLOCK AGENT
  initial begin
    forever begin
      bit blocked;
      @(negedge ring_clk);
      cycle++;
      blocked = (reset_fall > sample_time) && (reset_fall <= posedge_time);

      if (sampled_in_valid && sampled_in_ready && !blocked) begin
        message_sent(send_queue.pop_front(), send_transaction.pop_front());
        in_valid_drive = 1'b0;
      end
      if (sampled_out_valid && sampled_out_ready)
        message_received(sampled_out_data);
      else if (sampled_out_valid && ring_rst_n && $realtime - reset_rise > 60.0 &&
               (ring_out_valid !== 1'b1 || ring_out_data !== sampled_out_data))
        bench_fail("ring_out: valid or data changed before the transfer");

      if (!ring_rst_n) begin
        if (!reset_seen)
          abort_all();
        reset_seen = 1'b1;
        if (reset_edges >= 3) begin
          if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
            bench_fail("ring reset: ring_in_ready or ring_out_valid not low by the third edge");
          foreach (expected[i])
            if (expected[i].own) begin
              aborted[int'(expected[i].transaction)] = 1'b1;
              done[int'(expected[i].transaction)] = 1'b1;
            end
          expected.delete();
        end
      end else begin
        reset_seen = 1'b0;
        if (passing_percent > 0 && send_queue.size() < 2 && random_range(1, 100) <= passing_percent) begin
          send_queue.push_back(passing_message());
          send_transaction.push_back(-1);
        end
        if (!in_valid_drive && send_queue.size() > 0) begin
          in_valid_drive = 1'b1;
          in_data_drive = send_queue[0];
        end
      end
      if (!in_valid_drive) begin
        logic [63:0] noise;
        noise = {random32(), random32()};
        in_data_drive = noise[47:0];
      end
      out_ready_drive = !hold_out_ready_low && (random_range(1, 100) <= out_ready_percent);

      #0.001;
      sample_time = $realtime;
      sampled_in_valid = ring_in_valid;
      sampled_in_ready = ring_in_ready;
      sampled_in_data = ring_in_data;
      sampled_out_valid = ring_out_valid;
      sampled_out_ready = ring_out_ready;
      sampled_out_data = ring_out_data;
    end
  end

  // REGISTER ACCESS
  // One process performs every register access, so that the access loop is built once; callers
  // queue behind a lock.
  bit          server_busy = 1'b0;
  bit          request_pending = 1'b0;
  logic [1:0]  request_kind = '0;
  logic [7:0]  request_register = '0;
  logic [31:0] request_data = '0;
  logic [31:0] request_answer = '0;
  bit          request_ok = 1'b0;

  initial begin
    forever begin
      int transaction;
      int waited;
      wait (request_pending);
      transaction = next_transaction++;
      done[transaction] = 1'b0;
      aborted[transaction] = 1'b0;
      send_queue.push_back({request_kind, 6'd0, request_register, request_data});
      send_transaction.push_back(transaction);
      waited = 0;
      while (!done[transaction]) begin
        @(negedge ring_clk);
        waited++;
        if (waited > timeout_cycles)
          bench_fail($sformatf("ring: no answer to %s of register %h within %0d ring cycles",
                               request_kind == RING_READ ? "read" : "write", request_register, timeout_cycles));
      end
      request_ok = !aborted[transaction];
      request_answer = request_ok ? result[transaction] : 32'd0;
      done.delete(transaction);
      aborted.delete(transaction);
      result.delete(transaction);
      request_pending = 1'b0;
    end
  end

  task automatic access(input logic [1:0] kind, input logic [7:0] register, input logic [31:0] data,
                        output logic [31:0] answer, output bit ok);
    while (server_busy)
      @(negedge ring_clk);
    server_busy = 1'b1;
    request_kind = kind;
    request_register = register;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
    answer = request_answer;
    ok = request_ok;
    server_busy = 1'b0;
  endtask

  task automatic read_register(input logic [7:0] register, output logic [31:0] data);
    bit ok;
    access(RING_READ, register, random32(), data, ok);
    if (!ok)
      bench_fail($sformatf("ring: read of register %h lost in a ring reset", register));
  endtask

  task automatic write_register(input logic [7:0] register, input logic [31:0] data);
    bit ok;
    logic [31:0] answer;
    access(RING_WRITE, register, data, answer, ok);
    if (!ok)
      bench_fail($sformatf("ring: write of register %h lost in a ring reset", register));
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (!idle()) begin
      @(negedge ring_clk);
      waited++;
      if (waited > timeout_cycles)
        bench_fail("ring: messages still in flight");
    end
  endtask

endmodule
