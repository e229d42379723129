`timescale 1ns/1ps
module dqp_model
  import dqp_tb_pkg::*;
();

  typedef struct packed {
    logic [31:0]  address;
    logic [127:0] word;
    logic [119:0] pointers;           // the response's pointer field for this packet
    logic [63:0]  notice_edge;
  } packet_t;

  typedef struct packed {
    logic [15:0] command;
    logic [2:0]  expect_status;
    logic [63:0] accept_edge;
    logic [63:0] accept_ps;
  } command_t;

  packet_t  packets [256][$];
  command_t pending [$];
  int       dequeues_in_flight [256];
  longint   not_ready_since [256];

  // Liveness: once notices stop, a head must not answer not ready for longer than the bound.
  longint   liveness_bound = 0;
  longint   liveness_start = 0;

  // HIT WAIT
  // Above zero, a queue with packets must answer hit within hit_bound core cycles of the later
  // of hit_start and its own last hit dequeue. A miss is printed and counted, and the test fails.
  longint   hit_bound = 0;
  longint   hit_start = 0;
  longint   last_hit_edge [256];
  longint   longest_hit_wait = 0;
  int       longest_hit_queue = -1;
  int       hit_misses = 0;
  bit       hit_missed [256];
  string    first_hit_miss = "";

  // RETURN TO CACHED
  // Above zero, a head whose word and extension have both come back on mrt must not answer
  // not ready later than cached_bound core cycles after the later of the two returns.
  longint   cached_bound = 0;
  real      core_period = 0.8888;
  longint   longest_cached_wait = 0;
  int       cached_misses = 0;
  bit       cached_missed [256];
  string    first_cached_miss = "";

  // COUNTS SINCE THE LAST CORE RESET
  longint count_commands = 0;
  longint count_hits = 0;
  longint count_not_ready = 0;
  longint count_empty = 0;
  longint count_error = 0;
  longint count_notices = 0;
  longint total_packets = 0;

  // COUNTS OVER THE RUN
  longint run_hits = 0;
  longint run_responses = 0;
  longint run_not_ready = 0;
  longint run_dequeue_hits = 0;

  function automatic void clear();
    for (int q = 0; q < 256; q++) begin
      packets[q].delete();
      dequeues_in_flight[q] = 0;
      not_ready_since[q] = -1;
      last_hit_edge[q] = 0;
      hit_missed[q] = 1'b0;
      cached_missed[q] = 1'b0;
    end
    pending.delete();
    total_packets = 0;
    count_commands = 0;
    count_hits = 0;
    count_not_ready = 0;
    count_empty = 0;
    count_error = 0;
    count_notices = 0;
  endfunction

  initial
    clear();

  function automatic int queue_size(int q);
    return packets[q].size();
  endfunction

  function automatic int pending_count();
    return pending.size();
  endfunction

  function automatic longint front_edge();
    return longint'(pending[0].accept_edge);
  endfunction

  function automatic int front_queue();
    return int'(pending[0].command[7:0]);
  endfunction

  function automatic int in_flight(int q);
    return dequeues_in_flight[q];
  endfunction

  function automatic logic [1:0] front_opcode();
    return pending[0].command[15:14];
  endfunction

  // Packets of queue q that a command accepted at edge_number may see.
  function automatic int visible_packets(int q, longint edge_number);
    int count;
    count = 0;
    foreach (packets[q][i]) begin
      if (longint'(packets[q][i].notice_edge) < edge_number)
        count++;
      else
        break;
    end
    return count;
  endfunction

  function automatic bit notice_at_edge(int q, longint edge_number);
    foreach (packets[q][i])
      if (longint'(packets[q][i].notice_edge) == edge_number)
        return 1'b1;
    return 1'b0;
  endfunction

  // INPUTS
  function automatic void notice(int q, logic [31:0] address, logic [127:0] word, logic [127:0] extension,
                                 longint edge_number);
    packet_t packet;
    int cells;
    cells = int'(word[2:0]);
    packet.address = address;
    packet.word = word;
    packet.pointers = (cells >= 3) ? extension[119:0] : '0;
    packet.notice_edge = 64'(edge_number);
    packets[q].push_back(packet);
    total_packets++;
    count_notices++;
  endfunction

  function automatic void command(logic [15:0] command_word, logic [2:0] expect_status, longint edge_number,
                                  real accept_time);
    pending.push_back('{command: command_word, expect_status: expect_status, accept_edge: 64'(edge_number),
                        accept_ps: 64'($rtoi(accept_time * 1000.0))});
    if (command_word[15:14] == OP_DEQUEUE)
      dequeues_in_flight[command_word[7:0]]++;
    count_commands++;
  endfunction

  // DIAGNOSIS
  function automatic void describe_queue(int q);
    $display("queue %0d holds %0d packets:", q, packets[q].size());
    foreach (packets[q][i]) begin
      logic [31:0] address;
      if (i >= 6)
        break;
      address = packets[q][i].address;
      $display("  word %h, %0d cells, notice at edge %0d, read %0d times (extension %0d), link %s", address,
               packets[q][i].word[2:0], longint'(packets[q][i].notice_edge), dqp_tb.u_memory.reads_of(address),
               dqp_tb.u_memory.reads_of(address + 32'd1),
               dqp_tb.u_memory.link_is_written(address) ? "written" : "not written");
    end
  endfunction

  // WAIT CHECKS
  function automatic void check_hit_wait(int q, logic [1:0] status, command_t entry, string what);
    longint start;
    longint waited;
    string  line;
    if (hit_bound <= 0 || (status != STATUS_HIT && status != STATUS_NOT_READY))
      return;
    start = (last_hit_edge[q] > hit_start) ? last_hit_edge[q] : hit_start;
    waited = longint'(entry.accept_edge) - start;
    if (waited > longest_hit_wait) begin
      longest_hit_wait = waited;
      longest_hit_queue = q;
    end
    if (status != STATUS_NOT_READY || waited <= hit_bound)
      return;
    hit_misses++;
    if (hit_missed[q])
      return;
    hit_missed[q] = 1'b1;
    line = $sformatf("%s: queue %0d not ready %0d core cycles after edge %0d, the later of the last notice and its last hit dequeue",
                     what, q, waited, start);
    $display("%0.3f ns %s", real'(entry.accept_ps) / 1000.0, line);
    if (first_hit_miss == "") begin
      first_hit_miss = $sformatf("%0.3f ns %s", real'(entry.accept_ps) / 1000.0, line);
      describe_queue(q);
    end
  endfunction

  function automatic void check_cached(int q, logic [1:0] status, command_t entry, string what);
    packet_t head;
    real     back;
    real     accepted;
    longint  waited;
    string   words;
    string   line;
    if (cached_bound <= 0 || status != STATUS_NOT_READY)
      return;
    head = packets[q][0];
    if (!dqp_tb.u_memory.returned(head.address))
      return;
    back = dqp_tb.u_memory.return_time[head.address];
    if (head.word[2:0] >= 3'd3) begin
      if (!dqp_tb.u_memory.returned(head.address + 32'd1))
        return;
      if (dqp_tb.u_memory.return_time[head.address + 32'd1] > back)
        back = dqp_tb.u_memory.return_time[head.address + 32'd1];
    end
    accepted = real'(entry.accept_ps) / 1000.0;
    if (back >= accepted)
      return;
    waited = longint'($floor((accepted - back) / core_period));
    if (waited > longest_cached_wait)
      longest_cached_wait = waited;
    if (waited <= cached_bound)
      return;
    cached_misses++;
    if (cached_missed[q])
      return;
    cached_missed[q] = 1'b1;
    words = "word";
    if (head.word[2:0] >= 3'd3)
      words = "word and extension";
    line = $sformatf("%s: queue %0d not ready %0d core cycles after its head %s at %h came back at %0.3f ns",
                     what, q, waited, words, head.address, back);
    $display("%0.3f ns %s", accepted, line);
    if (first_cached_miss == "") begin
      first_cached_miss = $sformatf("%0.3f ns %s", accepted, line);
      describe_queue(q);
    end
  endfunction

  // RESPONSE CHECK
  function automatic bit link_allowed(logic [31:0] address, logic [31:0] link);
    if (dqp_tb.u_memory.link_is_written(address) && link == dqp_tb.u_memory.current_link(address))
      return 1'b1;
    if (dqp_tb.u_memory.was_read_as_tail(address) && link == dqp_tb.u_memory.tail_link(address))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic void response(logic [255:0] data, longint edge_number);
    command_t entry;
    int q;
    logic [1:0] opcode;
    logic [1:0] status;
    int visible;
    bit same_edge;
    string what;

    if (pending.size() == 0)
      bench_fail($sformatf("rsp: response %h with no command outstanding", data));
    entry = pending.pop_front();
    q = int'(entry.command[7:0]);
    opcode = entry.command[15:14];
    status = data[255:254];
    what = $sformatf("rsp: command %h (queue %0d, accepted at core edge %0d)", entry.command, q,
                     longint'(entry.accept_edge));
    if (opcode == OP_DEQUEUE)
      dequeues_in_flight[q]--;

    if (data[253:248] != entry.command[13:8])
      bench_fail($sformatf("%s: request id %0d returned as %0d", what, entry.command[13:8], data[253:248]));
    if (status != STATUS_HIT && data[247:0] != '0)
      bench_fail($sformatf("%s: status %0d with nonzero word or pointers", what, status));

    if (opcode > OP_PEEK) begin
      if (status != STATUS_ERROR)
        bench_fail($sformatf("%s: reserved opcode answered with status %0d", what, status));
    end else begin
      visible = visible_packets(q, longint'(entry.accept_edge));
      same_edge = notice_at_edge(q, longint'(entry.accept_edge));
      if (visible == 0) begin
        if (status == STATUS_NOT_READY && !same_edge)
          bench_fail($sformatf("%s: not ready for a queue with no packet", what));
        if (status != STATUS_EMPTY && status != STATUS_NOT_READY)
          bench_fail($sformatf("%s: status %0d for a queue with no packet", what, status));
      end else begin
        if (status == STATUS_HIT) begin
          packet_t head;
          head = packets[q][0];
          if (data[47:0] != head.word[47:0] || data[127:80] != head.word[127:80])
            bench_fail($sformatf("%s: head word %h, expected %h at address %h", what, data[127:0], head.word,
                                 head.address));
          if (!link_allowed(head.address, data[79:48]))
            bench_fail($sformatf("%s: link %h of the word at %h is neither the next word's address nor its tail link",
                                 what, data[79:48], head.address));
          if (data[247:128] != head.pointers)
            bench_fail($sformatf("%s: pointers %h, expected %h (word at %h, %0d cells)", what, data[247:128],
                                 head.pointers, head.address, head.word[2:0]));
        end else if (status != STATUS_NOT_READY) begin
          bench_fail($sformatf("%s: status %0d while the queue holds %0d packets", what, status, visible));
        end
      end
    end

    if (entry.expect_status != EXPECT_ANY && status != 2'(entry.expect_status - 3'd1))
      bench_fail($sformatf("%s: status %0d, the test requires %0d", what, status, entry.expect_status - 3'd1));

    // liveness of not ready answers
    if (status == STATUS_NOT_READY) begin
      longint start;
      if (not_ready_since[q] < 0)
        not_ready_since[q] = longint'(entry.accept_edge);
      start = (not_ready_since[q] > liveness_start) ? not_ready_since[q] : liveness_start;
      if (liveness_bound > 0 && longint'(entry.accept_edge) - start > liveness_bound) begin
        describe_queue(q);
        bench_fail($sformatf("%s: queue %0d still not ready %0d core cycles after notices stopped or its first not ready",
                             what, q, longint'(entry.accept_edge) - start));
      end
    end

    if (opcode <= OP_PEEK && visible > 0) begin
      check_hit_wait(q, status, entry, what);
      check_cached(q, status, entry, what);
    end

    // state update
    case (status)
      STATUS_HIT: begin
        count_hits++;
        run_hits++;
        not_ready_since[q] = -1;
        if (opcode == OP_DEQUEUE) begin
          last_hit_edge[q] = longint'(entry.accept_edge);
          void'(packets[q].pop_front());
          total_packets--;
          run_dequeue_hits++;
        end
      end
      STATUS_NOT_READY: begin
        count_not_ready++;
        run_not_ready++;
      end
      STATUS_EMPTY:
        count_empty++;
      default:
        count_error++;
    endcase
    run_responses++;
  endfunction

endmodule
