`timescale 1ns/1ps
module dqp_memory_model
  import dqp_tb_pkg::*;
(
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  input  logic         core_rst_n,
  input  logic         mrd_valid,
  output logic         mrd_ready,
  input  logic [39:0]  mrd_data,
  output logic         mrt_valid,
  input  logic         mrt_ready,
  output logic [135:0] mrt_data
);

  // SETTINGS
  int latency_min = 8;                // mem_clk cycles from the accepting edge to the first offer
  int latency_max = 8;
  bit reorder = 0;                    // return ready reads in random order
  int ready_percent = 100;
  bit hold_ready_low = 0;
  bit pause_returns = 0;
  real stale_hold_ns = 0.0;           // keep returns of reads sent before a core reset until this long after it ends
  bit single_read = 0;                // every word is read once, apart from the replay after a memory reset
  int crossing_depth = 66;            // most returns in the return crossing, 64 with the port register plus output and skid
  logic [63:0] random_state = 64'd7;

  // DRAM
  logic [127:0] dram [bit [31:0]];
  bit           list_word [bit [31:0]];
  bit           link_written [bit [31:0]];
  logic [31:0]  first_link [bit [31:0]];
  bit           read_while_tail [bit [31:0]];
  int           read_count [bit [31:0]];
  bit           held [bit [31:0]];    // addresses whose returns wait for the test
  bit           refresh [bit [31:0]]; // a held return takes the word as DRAM holds it at release
  real          return_time [bit [31:0]];
  int           return_tag [bit [31:0]];
  longint       return_count = 0;

  // RETURN CROSSING
  // Returns enter the return crossing in order, and a memory reset clears those that the core
  // has not taken, which are the latest. Each return of the current core gets a number, so that
  // a replay is checked against the returns that the crossing can still hold.
  longint       crossing_returns = 0;
  longint       crossing_floor = 0;             // last number before the last core reset
  longint       return_number [bit [31:0]];
  logic [31:0]  numbered_address [longint];
  longint       returns_at_reset = 0;           // last number before the last memory reset
  bit           reset_seen = 1'b0;
  bit           replay_open = 1'b0;
  longint       first_replayed = 1;             // lowest number sent again since the memory reset
  bit           replayed [longint];
  longint       crossing_replays = 0;

  // READS IN FLIGHT
  bit           busy [256];
  bit           stale [256];
  logic [31:0]  read_address [256];
  logic [127:0] read_word [256];
  longint       due_cycle [256];
  int           order [$];
  logic [31:0]  dropped [int];        // tags lost in a memory reset, to be read again with their address

  longint cycle = 0;
  int     last_read_tag = -1;
  longint reads_counted = 0;          // since the last core reset, stale reads excluded
  longint returns_counted = 0;
  longint reads_total = 0;
  longint list_reads = 0;
  longint outstanding_sum = 0;                  // reads in flight summed over mem_clk cycles
  longint last_activity_cycle = 0;
  int     outstanding = 0;
  int     stale_outstanding = 0;
  int     max_outstanding = 0;
  longint stale_returns = 0;                    // returns of reads from before a core reset, offered after it
  real    stale_offer_time = -1.0e9;            // first offer of such a return after the last core reset
  bit     reset_offer_valid = 1'b0;             // a read offered on mrd during a core reset and still on offer
  logic [39:0] reset_offer = '0;
  longint reset_offers_taken = 0;               // such reads taken after the reset ended

  // PORT DRIVE AND SAMPLES
  logic         ready_drive = 1'b0;
  logic         offer_drive = 1'b0;
  logic [135:0] data_drive = '0;
  int           offer_tag = 0;

  assign mrd_ready = ready_drive & mem_rst_n;
  assign mrt_valid = offer_drive & mem_rst_n;
  assign mrt_data = data_drive;

  logic         sampled_mrd_valid = 1'b0;
  logic         sampled_mrd_ready = 1'b0;
  logic [39:0]  sampled_mrd_data = '0;
  logic         sampled_mrt_valid = 1'b0;
  logic         sampled_mrt_ready = 1'b0;
  real          sample_time = 0.0;
  real          posedge_time = 0.0;
  real          mem_reset_fall = 0.0;
  real          mem_reset_rise = -1.0e9;
  real          core_reset_fall = 0.0;
  real          core_reset_rise = -1.0e9;

  int           mem_reset_edges = 0;

  always @(posedge mem_clk) begin
    posedge_time = $realtime;
    if (!mem_rst_n)
      mem_reset_edges++;
  end

  always @(negedge mem_rst_n) begin
    mem_reset_fall = $realtime;
    mem_reset_edges = 0;
  end

  always @(posedge mem_rst_n)
    mem_reset_rise = $realtime;

  always @(negedge core_rst_n)
    core_reset_fall = $realtime;

  always @(posedge core_rst_n)
    core_reset_rise = $realtime;

  function automatic logic [31:0] random32();
    random_state = random_state + RANDOM_STEP;
    return mix64(random_state)[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // DRAM ACCESS FOR THE ENQUEUE SIDE
  function automatic void write_word(logic [31:0] address, logic [127:0] data, bit is_list_word);
    dram[address] = data;
    if (is_list_word) begin
      list_word[address] = 1'b1;
      first_link[address] = data[79:48];
      link_written[address] = 1'b0;
      read_while_tail[address] = 1'b0;
    end
  endfunction

  function automatic void write_link(logic [31:0] address, logic [31:0] link);
    if (!dram.exists(address))
      bench_fail($sformatf("enqueue side links unwritten word %h", address));
    dram[address][79:48] = link;
    link_written[address] = 1'b1;
  endfunction

  function automatic bit has_word(logic [31:0] address);
    return dram.exists(address);
  endfunction

  function automatic bit link_is_written(logic [31:0] address);
    return link_written.exists(address) && link_written[address];
  endfunction

  function automatic logic [31:0] current_link(logic [31:0] address);
    return dram[address][79:48];
  endfunction

  function automatic logic [31:0] tail_link(logic [31:0] address);
    return first_link[address];
  endfunction

  function automatic int reads_of(logic [31:0] address);
    return read_count.exists(address) ? read_count[address] : 0;
  endfunction

  function automatic bit was_read_as_tail(logic [31:0] address);
    return read_while_tail.exists(address) && read_while_tail[address];
  endfunction

  function automatic void hold_return(logic [31:0] address, bit take_new_data = 1'b0);
    held[address] = 1'b1;
    refresh[address] = take_new_data;
  endfunction

  function automatic void release_return(logic [31:0] address);
    if (refresh.exists(address) && refresh[address])
      for (int tag = 0; tag < 256; tag++)
        if (busy[tag] && read_address[tag] == address)
          read_word[tag] = dram[address];
    held.delete(address);
    refresh.delete(address);
  endfunction

  function automatic bit returned(logic [31:0] address);
    return return_time.exists(address);
  endfunction

  function automatic void forget_words();
    dram.delete();
    list_word.delete();
    link_written.delete();
    first_link.delete();
    read_while_tail.delete();
    read_count.delete();
    held.delete();
    refresh.delete();
    return_time.delete();
    return_tag.delete();
    return_number.delete();
    numbered_address.delete();
  endfunction

  function automatic void clear_counts();
    reads_counted = 0;
    returns_counted = 0;
  endfunction

  function automatic int dropped_count();
    return dropped.num();
  endfunction

  // RESETS
  function automatic bit reset_near();
    real now;
    now = $realtime;
    if (!mem_rst_n || !core_rst_n)
      return 1'b1;
    return (now - mem_reset_rise < 60.0) || (now - core_reset_rise < 60.0);
  endfunction

  int     reads_dropped = 0;                    // reads lost in the last memory reset

  // Once every lost read has been sent again the replay is over, and each return that entered the
  // crossing after the oldest one sent again must have been sent again as well.
  function automatic void check_replay();
    if (!replay_open || dropped.num() > 0)
      return;
    replay_open = 1'b0;
    for (longint number = first_replayed + 1; number <= returns_at_reset; number++)
      if (!replayed.exists(number))
        bench_fail($sformatf("mrd: %h was not sent again after the memory reset, although %h, ahead of it in the return crossing, was",
                             numbered_address[number], numbered_address[first_replayed]));
  endfunction

  function automatic void drop_all();
    if (outstanding > 0)
      reads_dropped = outstanding;
    if (!reset_seen) begin
      check_replay();
      reset_seen = 1'b1;
      replay_open = 1'b1;
      returns_at_reset = crossing_returns;
      first_replayed = crossing_returns + 1;
      replayed.delete();
    end
    for (int tag = 0; tag < 256; tag++) begin
      if (busy[tag] && !stale[tag] && core_rst_n)
        dropped[tag] = read_address[tag];
      busy[tag] = 1'b0;
      stale[tag] = 1'b0;
    end
    order.delete();
    outstanding = 0;
    stale_outstanding = 0;
    offer_drive = 1'b0;
  endfunction

  // TRANSFERS
  function automatic void accept_read(logic [39:0] message);
    int tag;
    logic [31:0] address;
    bit old_core;
    tag = int'(message[39:32]);
    address = message[31:0];
    trace(8'd3, 256'(message));

    // A read that stayed on offer through a core reset belongs to the old core, even when it
    // is taken after the reset has ended.
    old_core = !core_rst_n || (reset_offer_valid && message == reset_offer);
    if (core_rst_n && old_core)
      reset_offers_taken++;
    reset_offer_valid = 1'b0;

    if (busy[tag])
      bench_fail($sformatf("mrd: tag %0d read again (address %h) while its read of %h is out", tag, address,
                           read_address[tag]));
    if (!dram.exists(address))
      bench_fail($sformatf("mrd: read of unwritten address %h (tag %0d)", address, tag));
    if (!old_core && stale_outstanding > 0)
      bench_fail($sformatf("mrd: read of %h sent while %0d reads from before the core reset are not returned", address, stale_outstanding));

    // A return that the core has not taken is lost with the return crossing and sent again. The
    // crossing keeps its order, so such a return is among the last it can hold before the reset.
    if (single_read && read_count.exists(address) && !dropped.exists(tag)) begin
      if (!replay_open || !return_number.exists(address) || return_tag[address] != tag ||
          return_number[address] > returns_at_reset || return_number[address] <= crossing_floor)
        bench_fail($sformatf("mrd: word %h read again with tag %0d, not a replay of a return lost in a memory reset",
                             address, tag));
      if (returns_at_reset - return_number[address] >= crossing_depth)
        bench_fail($sformatf("mrd: word %h sent again with tag %0d, but %0d returns followed it before the memory reset, so it had left the return crossing",
                             address, tag, returns_at_reset - return_number[address]));
      replayed[return_number[address]] = 1'b1;
      crossing_replays++;
      if (return_number[address] < first_replayed)
        first_replayed = return_number[address];
    end
    if (dropped.exists(tag)) begin
      if (dropped[tag] != address)
        bench_fail($sformatf("mrd: tag %0d replayed with address %h, lost read was %h", tag, address, dropped[tag]));
      dropped.delete(tag);
    end
    if (list_word.exists(address))
      list_reads++;
    if (list_word.exists(address) && !link_written[address])
      read_while_tail[address] = 1'b1;
    if (read_count.exists(address))
      read_count[address]++;
    else
      read_count[address] = 1;
    busy[tag] = 1'b1;
    stale[tag] = old_core;
    read_address[tag] = address;
    read_word[tag] = dram[address];
    due_cycle[tag] = cycle + longint'(random_range(latency_min, latency_max)) - 1;
    order.push_back(tag);
    outstanding++;
    if (stale[tag])
      stale_outstanding++;
    else
      reads_counted++;
    reads_total++;
    last_read_tag = tag;
    if (outstanding > max_outstanding)
      max_outstanding = outstanding;
    last_activity_cycle = cycle;
  endfunction

  function automatic void complete_return();
    int tag;
    tag = offer_tag;
    trace(8'd4, 256'(data_drive));
    busy[tag] = 1'b0;
    outstanding--;
    return_time[read_address[tag]] = posedge_time;
    return_tag[read_address[tag]] = tag;
    return_count++;
    if (stale[tag]) begin
      stale_outstanding--;
      if (core_rst_n)
        stale_returns++;
      return_number.delete(read_address[tag]);
    end else begin
      returns_counted++;
      crossing_returns++;
      return_number[read_address[tag]] = crossing_returns;
      numbered_address[crossing_returns] = read_address[tag];
    end
    stale[tag] = 1'b0;
    for (int i = 0; i < order.size(); i++) begin
      if (order[i] == tag) begin
        order.delete(i);
        break;
      end
    end
    offer_drive = 1'b0;
    last_activity_cycle = cycle;
  endfunction

  function automatic bit eligible(int tag);
    if (!busy[tag] || due_cycle[tag] > cycle)
      return 1'b0;
    if (held.exists(read_address[tag]))
      return 1'b0;
    if (stale[tag] && (!core_rst_n || $realtime < core_reset_rise + stale_hold_ns))
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void choose_return();
    int candidates [$];
    int pick;
    if (offer_drive || pause_returns || !mem_rst_n || order.size() == 0)
      return;
    if (!reorder) begin
      // held returns step aside, the others keep their order
      foreach (order[i]) begin
        if (held.exists(read_address[order[i]]))
          continue;
        if (eligible(order[i]))
          candidates.push_back(order[i]);
        break;
      end
    end else begin
      foreach (order[i])
        if (eligible(order[i]))
          candidates.push_back(order[i]);
    end
    if (candidates.size() == 0)
      return;
    pick = candidates[random_range(0, candidates.size() - 1)];
    if (stale[pick] && stale_offer_time < core_reset_rise)
      stale_offer_time = $realtime;
    offer_tag = pick;
    offer_drive = 1'b1;
    data_drive = {8'(pick), read_word[pick]};
  endfunction

  // MEMORY CLOCK AGENT
  initial begin
    for (int tag = 0; tag < 256; tag++) begin
      busy[tag] = 1'b0;
      stale[tag] = 1'b0;
    end
    forever begin
      bit blocked;
      @(negedge mem_clk);
      cycle++;
      outstanding_sum += longint'(outstanding);
      blocked = (mem_reset_fall > sample_time) && (mem_reset_fall <= posedge_time);

      if (sampled_mrd_valid && sampled_mrd_ready && !blocked)
        accept_read(sampled_mrd_data);
      else if (sampled_mrd_valid && !reset_near() && (mrd_valid !== 1'b1 || mrd_data !== sampled_mrd_data))
        bench_fail("mrd: valid or data changed before the transfer");
      if (sampled_mrt_valid && sampled_mrt_ready && !blocked)
        complete_return();
      if (!core_rst_n && sampled_mrd_valid && !(sampled_mrd_ready && !blocked)) begin
        reset_offer_valid = 1'b1;
        reset_offer = sampled_mrd_data;
      end else if (!sampled_mrd_valid || sampled_mrd_data != reset_offer) begin
        reset_offer_valid = 1'b0;
      end

      if (!core_rst_n) begin
        for (int tag = 0; tag < 256; tag++) begin
          if (busy[tag] && !stale[tag]) begin
            stale[tag] = 1'b1;
            stale_outstanding++;
          end
        end
        dropped.delete();
        clear_counts();
        crossing_floor = crossing_returns;
        replay_open = 1'b0;
      end
      if (mem_rst_n)
        reset_seen = 1'b0;
      if (!mem_rst_n) begin
        drop_all();
        if (mem_reset_edges >= 3 && (mrd_valid !== 1'b0 || mrt_ready !== 1'b0))
          bench_fail("memory reset: mrd_valid or mrt_ready not low by the third edge");
      end

      choose_return();
      if (!offer_drive) begin
        logic [159:0] noise;
        noise = {random32(), random32(), random32(), random32(), random32()};
        data_drive = noise[135:0];
      end
      ready_drive = !hold_ready_low && (random_range(1, 100) <= ready_percent);

      #0.001;
      sample_time = $realtime;
      sampled_mrd_valid = mrd_valid;
      sampled_mrd_ready = mrd_ready;
      sampled_mrd_data = mrd_data;
      sampled_mrt_valid = mrt_valid;
      sampled_mrt_ready = mrt_ready;
    end
  end

endmodule
