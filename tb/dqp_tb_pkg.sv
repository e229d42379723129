`timescale 1ns/1ps
package dqp_tb_pkg;

  // STATUS AND OPCODE CODES
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_EMPTY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [1:0] OP_DEQUEUE = 2'd0;
  localparam logic [1:0] OP_PEEK = 2'd1;

  // Status a test requires of one command, plus one; zero allows any status the rules allow.
  localparam logic [2:0] EXPECT_ANY = 3'd0;
  localparam logic [2:0] EXPECT_HIT = 3'd1;
  localparam logic [2:0] EXPECT_NOT_READY = 3'd2;
  localparam logic [2:0] EXPECT_EMPTY = 3'd3;
  localparam logic [2:0] EXPECT_ERROR = 3'd4;

  // RING REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CLOCK_SELECT = 8'h01;
  localparam logic [7:0] REG_PORT_HOLD = 8'h02;
  localparam logic [7:0] REG_PORT_STATUS = 8'h03;
  localparam logic [7:0] REG_COUNTERS = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4451_5001;

  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ_RESPONSE = 2'd2;
  localparam logic [1:0] RING_WRITE_ACK = 2'd3;

  // A port must be shut by the third rising edge after its reset falls. When the core and ring
  // resets fall together the tree may be between clocks, and this time bound serves instead.
  localparam real RESET_SETTLE_NS = 40.0;
  localparam real RESET_MIN_NS = 100.0;

  // PORT TRACE
  // The last transfers of every port are kept and printed with the first failure. The log is a
  // class so that the simulator builds its methods once and calls them.
  typedef struct packed {
    logic [63:0]  stamp_ps;
    logic [7:0]   port;
    logic [255:0] data;
  } trace_t;

  localparam int TRACE_DEPTH = 48;

  class bench_log;
    static trace_t entries [TRACE_DEPTH];
    static int next = 0;
    static int count = 0;
    static bit verbose = 0;

    static function string port_name(logic [7:0] port);
      case (port)
        8'd0: return "deq";
        8'd1: return "ntc";
        8'd2: return "rsp";
        8'd3: return "mrd";
        8'd4: return "mrt";
        8'd5: return "ring_in";
        8'd6: return "ring_out";
        default: return "event";
      endcase
    endfunction

    static function void add(real now, logic [7:0] port, logic [255:0] data);
      trace_t entry;
      entry.stamp_ps = 64'($rtoi(now * 1000.0));
      entry.port = port;
      entry.data = data;
      entries[next] = entry;
      next = (next + 1) % TRACE_DEPTH;
      if (count < TRACE_DEPTH)
        count++;
      if (verbose)
        $display("%0.3f ns %-8s %h", now, port_name(port), data);
    endfunction

    static function void fail(string reason);
      int start;
      start = (next - count + TRACE_DEPTH) % TRACE_DEPTH;
      $display("last %0d port transfers:", count);
      for (int i = 0; i < count; i++) begin
        trace_t entry;
        entry = entries[(start + i) % TRACE_DEPTH];
        $display("  %0.3f ns %-8s %h", real'(entry.stamp_ps) / 1000.0, port_name(entry.port), entry.data);
      end
      // The first failure ends the run, so that its line is the one that explains it.
      $display("BENCH FAIL %0.3f ns %s", $realtime, reason);
      $fatal(1, "bench failure");
    endfunction
  endclass

  function automatic void trace(logic [7:0] port, logic [255:0] data);
    bench_log::add($realtime, port, data);
  endfunction

  function automatic void bench_fail(string reason);
    bench_log::fail(reason);
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generators, so that a run repeats exactly for one seed.
  function automatic logic [63:0] mix64(logic [63:0] x);
    /*verilator no_inline_task*/
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  localparam logic [63:0] RANDOM_STEP = 64'h9E37_79B9_7F4A_7C15;

endpackage
