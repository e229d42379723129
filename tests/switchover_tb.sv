`timescale 1ns/1ps
// The running script writes probes.svh with CLOCK_GATE_A1 to _C2 (the pins of the switch's AO222 output gate), CLOCK_ROOT
// (its output net) and CLOCK_LEAF (the clock pin of one core register), all under dut.
`include "probes.svh"

module dqp_switchover_tb;

    // SETTINGS
    localparam int QUEUES = 24;
    localparam int FAST_LOW_PS = 445;
    int fast_high_ps = 444;                  // +fast_high_ps sets a bad clock for the selftest
    localparam int SLOW_HIGH_PS = 666;
    localparam int SLOW_LOW_PS = 667;
    localparam int MIN_PULSE_PS = 444;
    localparam int MEMORY_LATENCY = 8;
    localparam int PHASE_LIMIT = 40000;       // core edges per traffic phase
    localparam int RING_LIMIT = 400;          // ring cycles per register access

    // CLOCKS AND RESETS
    logic core_fast = 1'b0;
    logic core_slow = 1'b0;
    logic mem_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic mem_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    initial begin
        void'($value$plusargs("fast_high_ps=%d", fast_high_ps));
        forever begin
            #(FAST_LOW_PS * 1ps) core_fast = 1'b1;
            #(fast_high_ps * 1ps) core_fast = 1'b0;
        end
    end

    // The slow clock starts at an odd offset, so the switch meets the fast clock at a random phase
    initial begin
        #0.211;
        forever begin
            #(SLOW_LOW_PS * 1ps) core_slow = 1'b1;
            #(SLOW_HIGH_PS * 1ps) core_slow = 1'b0;
        end
    end

    initial begin
        #0.137;
        forever #0.5 mem_clk = ~mem_clk;
    end

    initial begin
        #3.3;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // DESIGN
    logic         deq_valid = 1'b0;
    wire          deq_ready;
    logic [15:0]  deq_data = '0;
    logic         ntc_valid = 1'b0;
    wire          ntc_ready;
    logic [47:0]  ntc_data = '0;
    wire          rsp_valid;
    logic         rsp_ready = 1'b1;
    wire [255:0]  rsp_data;
    wire          mrd_valid;
    logic         mrd_ready = 1'b0;
    wire [39:0]   mrd_data;
    logic         mrt_valid = 1'b0;
    wire          mrt_ready;
    logic [135:0] mrt_data = '0;
    logic         ring_in_valid = 1'b0;
    wire          ring_in_ready;
    logic [47:0]  ring_in_data = '0;
    wire          ring_out_valid;
    logic         ring_out_ready = 1'b0;
    wire [47:0]   ring_out_data;
    wire [15:0]   scan_out;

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
        .scan_in        (16'h0000),
        .scan_out       (scan_out),
        .scan_enable    (1'b0),
        .scan_mode      (1'b0)
    );

    // FAILURE
    task automatic fail(input string reason);
        $display("SWITCHOVER FAIL at %0.3f ns: %s", $realtime, reason);
        $finish;
    endtask

    // DRAM CONTENT
    // Every word is a function of its address, and each list word links to the address two above,
    // so the expected response needs no stored copy of memory.
    function automatic logic [63:0] mix64(input logic [63:0] value);
        logic [63:0] x;
        x = value;
        x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
        return x ^ (x >> 31);
    endfunction

    function automatic logic [31:0] word_address(input int queue, input int index);
        return 32'h4000_0000 | (32'(queue) << 16) | (32'(index) << 1);
    endfunction

    function automatic logic [2:0] cell_count(input logic [31:0] address);
        return 3'(1 + mix64({32'h0, address}) % 7);
    endfunction

    function automatic logic [127:0] dram_word(input logic [31:0] address);
        logic [63:0] low;
        logic [63:0] high;
        low = mix64({32'h1111_0000, address});
        high = mix64({32'h2222_0000, address});
        if (address[0])
            return {high, low};
        return {high[47:0], address + 32'd2, low[44:0], cell_count(address)};
    endfunction

    function automatic logic [247:0] expected_payload(input int queue, input int index);
        logic [31:0] address;
        logic [127:0] extension;
        address = word_address(queue, index);
        extension = '0;
        if (cell_count(address) >= 3)
            extension = dram_word(address + 32'd1);
        return {extension[119:0], dram_word(address)};
    endfunction

    // QUEUE BOOKKEEPING
    int queue_number [QUEUES];
    int notices_queued [256];     // notices handed to the notice source
    int notices_taken [256];      // notices accepted by the block
    int hits_taken [256];         // hit dequeues answered
    int in_flight [256];          // dequeues accepted and not answered
    int target [256];             // hits wanted by the end of the phase

    initial begin
        for (int i = 0; i < QUEUES; i++) begin
            queue_number[i] = (i * 37 + 5) % 256;
        end
        for (int q = 0; q < 256; q++) begin
            notices_queued[q] = 0;
            notices_taken[q] = 0;
            hits_taken[q] = 0;
            in_flight[q] = 0;
            target[q] = 0;
        end
    end

    // Counts for the block's own counters
    int commands_taken = 0;
    int count_hit = 0;
    int count_not_ready = 0;
    int count_empty = 0;
    int count_error = 0;
    int notices_total = 0;
    int compared = 0;

    // NOTICE SOURCE
    localparam int NOTICE_SLOTS = 1024;
    int notice_fifo [NOTICE_SLOTS];
    int notice_head = 0;
    int notice_tail = 0;

    task automatic queue_notices(input int queue, input int count);
        for (int i = 0; i < count; i++) begin
            if (notice_tail - notice_head >= NOTICE_SLOTS)
                fail("notice source overflow");
            notice_fifo[notice_tail % NOTICE_SLOTS] = queue;
            notice_tail++;
        end
    endtask

    // COMMAND RECORD
    localparam int COMMAND_SLOTS = 64;
    int   command_queue [COMMAND_SLOTS];
    int   command_opcode [COMMAND_SLOTS];
    int   command_id [COMMAND_SLOTS];
    int   command_low [COMMAND_SLOTS];       // notices that count for certain
    int   command_high [COMMAND_SLOTS];      // with a notice of the same edge
    int   command_head = 0;
    int   command_tail = 0;
    int   next_id = 0;
    int   command_serial = 0;
    int   pick = 0;

    // PORT HOLD WINDOW
    bit   traffic_on = 1'b0;
    bit   ports_closed_window = 1'b0;
    bit   offer_in_hold = 1'b0;

    // CORE AGENT
    // Runs on the tree root, so the bench moves with the mux exactly as the neighbors do. Inputs
    // change by nonblocking assignment, so the block samples the values from before the edge.
    longint core_edges = 0;

    function automatic bit eligible(input int queue);
        return hits_taken[queue] + in_flight[queue] < target[queue] &&
               hits_taken[queue] + in_flight[queue] < notices_taken[queue];
    endfunction

    task automatic take_command(input int notice_queue);
        int q;
        int slot;
        q = deq_data[7:0];
        slot = command_tail % COMMAND_SLOTS;
        if (command_tail - command_head >= COMMAND_SLOTS)
            fail("more commands in flight than the bench records");
        command_queue[slot] = q;
        command_opcode[slot] = deq_data[15:14];
        command_id[slot] = deq_data[13:8];
        command_low[slot] = notices_taken[q];
        command_high[slot] = notices_taken[q] + ((notice_queue == q) ? 1 : 0);
        command_tail++;
        commands_taken++;
        if (ports_closed_window)
            fail("a command was taken while the ports were closed");
    endtask

    task automatic take_response();
        int slot;
        int q;
        logic [1:0] status;
        logic [247:0] payload;
        if (command_head == command_tail)
            fail($sformatf("response %h with no command outstanding", rsp_data));
        if (ports_closed_window)
            fail("a response was taken while the ports were closed");
        slot = command_head % COMMAND_SLOTS;
        command_head++;
        q = command_queue[slot];
        status = rsp_data[255:254];
        payload = rsp_data[247:0];
        if (rsp_data[253:248] !== 6'(command_id[slot]))
            fail($sformatf("response id %0d, expected %0d (queue %0d)", rsp_data[253:248], command_id[slot], q));
        if (command_opcode[slot] == 0)
            in_flight[q]--;
        if (command_opcode[slot] >= 2) begin
            if (status !== 2'd3 || payload !== '0)
                fail($sformatf("reserved opcode on queue %0d answered %h", q, rsp_data));
            count_error++;
            return;
        end
        case (status)
            2'd0: begin
                if (command_high[slot] - hits_taken[q] <= 0)
                    fail($sformatf("hit on queue %0d, which holds no packet", q));
                if (payload !== expected_payload(q, hits_taken[q]))
                    fail($sformatf("queue %0d packet %0d: response %h, expected %h", q, hits_taken[q],
                                   payload, expected_payload(q, hits_taken[q])));
                if (command_opcode[slot] == 0)
                    hits_taken[q]++;
                count_hit++;
                compared++;
            end
            2'd1: begin
                if (command_high[slot] - hits_taken[q] <= 0)
                    fail($sformatf("not ready on queue %0d, which holds no packet", q));
                if (payload !== '0)
                    fail($sformatf("not-ready response with data %h", payload));
                count_not_ready++;
            end
            2'd2: begin
                if (command_low[slot] - hits_taken[q] > 0)
                    fail($sformatf("empty on queue %0d, which holds %0d packets", q, command_low[slot] - hits_taken[q]));
                if (payload !== '0)
                    fail($sformatf("empty response with data %h", payload));
                count_empty++;
            end
            default: fail($sformatf("status %b on queue %0d with opcode %0d", status, q, command_opcode[slot]));
        endcase
    endtask

    task automatic next_command();
        int q;
        int opcode;
        q = -1;
        opcode = 0;
        command_serial++;
        if (offer_in_hold) begin
            q = queue_number[0];
            opcode = 1;
        end else if (traffic_on) begin
            for (int step = 1; step <= QUEUES; step++) begin
                if (q < 0 && eligible(queue_number[(pick + step) % QUEUES])) begin
                    q = queue_number[(pick + step) % QUEUES];
                    pick = (pick + step) % QUEUES;
                end
            end
            if (command_serial % 29 == 0) begin
                q = queue_number[command_serial % QUEUES];
                opcode = 2 + command_serial % 2;
            end else if (q >= 0 && command_serial % 7 == 0) begin
                opcode = 1;
            end
        end
        if (q < 0) begin
            deq_valid <= 1'b0;
            return;
        end
        if (opcode == 0)
            in_flight[q]++;
        deq_valid <= 1'b1;
        deq_data <= {2'(opcode), 6'(next_id), 8'(q)};
        next_id = (next_id + 1) % 64;
    endtask

    always @(posedge `CLOCK_ROOT) begin
        int notice_queue;
        core_edges++;
        notice_queue = -1;
        if (!core_rst_n) begin
            deq_valid <= 1'b0;
            ntc_valid <= 1'b0;
        end else begin
        if (ntc_valid === 1'b1 && ntc_ready === 1'b1)
            notice_queue = ntc_data[39:32];
        if (deq_valid === 1'b1 && deq_ready === 1'b1)
            take_command(notice_queue);
        if (notice_queue >= 0) begin
            if (ports_closed_window)
                fail("a notice was taken while the ports were closed");
            notices_taken[notice_queue]++;
            notices_total++;
            notice_head++;
        end
        if (rsp_valid === 1'b1 && rsp_ready === 1'b1)
            take_response();
        if (core_rst_n && (deq_ready === 1'bx || ntc_ready === 1'bx || rsp_valid === 1'bx))
            fail("a core handshake output is unknown");

        if (!(deq_valid && !deq_ready))
            next_command();
        if (!(ntc_valid && !ntc_ready)) begin
            if (notice_head < notice_tail && core_rst_n) begin
                int q;
                q = notice_fifo[notice_head % NOTICE_SLOTS];
                ntc_valid <= 1'b1;
                ntc_data <= {8'h00, 8'(q), word_address(q, notices_queued[q])};
                notices_queued[q]++;
            end else begin
                ntc_valid <= 1'b0;
            end
        end
        rsp_ready <= ports_closed_window || (mix64(64'(core_edges)) % 8 != 0);
        end
    end

    // MEMORY AGENT
    localparam int READ_SLOTS = 512;
    logic [31:0] read_address [READ_SLOTS];
    logic [7:0]  read_tag [READ_SLOTS];
    longint      read_due [READ_SLOTS];
    int          read_head = 0;
    int          read_tail = 0;
    bit          tag_busy [256];
    longint      mem_edges = 0;
    int          reads_total = 0;

    initial for (int t = 0; t < 256; t++) tag_busy[t] = 1'b0;

    always @(posedge mem_clk) begin
        mem_edges++;
        if (mrd_valid === 1'b1 && mrd_ready === 1'b1) begin
            logic [31:0] address;
            logic [7:0] tag;
            address = mrd_data[31:0];
            tag = mrd_data[39:32];
            if ($isunknown(mrd_data))
                fail($sformatf("memory read %h has unknown bits", mrd_data));
            if (tag_busy[tag])
                fail($sformatf("tag %0d sent again while its read is in flight", tag));
            if (address[31:24] != 8'h40)
                fail($sformatf("read of address %h that no notice gave", address));
            if (address[0] && cell_count(address - 32'd1) < 3)
                fail($sformatf("extension read at %h for a packet of %0d cells", address, cell_count(address - 32'd1)));
            tag_busy[tag] = 1'b1;
            read_address[read_tail % READ_SLOTS] = address;
            read_tag[read_tail % READ_SLOTS] = tag;
            read_due[read_tail % READ_SLOTS] = mem_edges + MEMORY_LATENCY;
            read_tail++;
            reads_total++;
        end
        if (mrt_valid === 1'b1 && mrt_ready === 1'b1) begin
            tag_busy[read_tag[read_head % READ_SLOTS]] = 1'b0;
            read_head++;
        end
        mrd_ready <= mem_rst_n && (read_tail - read_head < READ_SLOTS - 4);
        if (read_head < read_tail && read_due[read_head % READ_SLOTS] <= mem_edges) begin
            mrt_valid <= 1'b1;
            mrt_data <= {read_tag[read_head % READ_SLOTS], dram_word(read_address[read_head % READ_SLOTS])};
        end else begin
            mrt_valid <= 1'b0;
        end
    end

    // RING AGENT
    logic [47:0] ring_answer;
    int          ring_answers = 0;

    always @(posedge ring_clk) begin
        if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1)
            ring_in_valid <= 1'b0;
        ring_out_ready <= ring_rst_n;
        if (ring_rst_n && ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
            ring_answer = ring_out_data;
            ring_answers++;
        end
    end

    task automatic ring_access(input logic [1:0] kind, input logic [7:0] register, input logic [31:0] data,
                               output logic [31:0] answer);
        int answers_before;
        int waited;
        answers_before = ring_answers;
        @(posedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data <= {kind, 6'd0, register, data};
        waited = 0;
        while (ring_answers == answers_before) begin
            @(posedge ring_clk);
            if (++waited > RING_LIMIT)
                fail($sformatf("no ring answer for register %h", register));
        end
        if (ring_answer[47:46] != kind + 2'd2 || ring_answer[39:32] != register)
            fail($sformatf("ring answer %h to a request for register %h", ring_answer, register));
        answer = ring_answer[31:0];
    endtask

    task automatic write_register(input logic [7:0] register, input logic [31:0] data);
        logic [31:0] answer;
        ring_access(2'd1, register, data, answer);
    endtask

    task automatic read_register(input logic [7:0] register, output logic [31:0] data);
        ring_access(2'd0, register, 32'd0, data);
    endtask

    task automatic poll_register(input logic [7:0] register, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
        logic [31:0] data;
        int polls;
        polls = 0;
        do begin
            read_register(register, data);
            if (++polls > 200)
                fail($sformatf("%s: register %h reads %h", what, register, data));
        end while ((data & mask) !== value);
    endtask

    // PULSE MEASUREMENT
    bit measuring = 1'b0;
    int root_min_high = 1 << 30;
    int root_min_low = 1 << 30;
    int root_last_high = 0;
    int leaf_min_high = 1 << 30;
    int leaf_min_low = 1 << 30;
    longint root_changed_ps = 0;
    longint leaf_changed_ps = 0;
    int pulses = 0;

    function automatic longint now_ps();
        return longint'($rtoi($realtime * 1000.0 + 0.5));
    endfunction

    // A zero-delay glitch shows as two changes at one time, so it measures 0 ps
    always @(`CLOCK_ROOT) begin
        if (measuring) begin
            int width;
            width = int'(now_ps() - root_changed_ps);
            if (`CLOCK_ROOT !== 1'b0 && `CLOCK_ROOT !== 1'b1)
                fail($sformatf("tree root is %b", `CLOCK_ROOT));
            if (`CLOCK_ROOT == 1'b0) begin
                root_last_high = width;
                if (width < root_min_high)
                    root_min_high = width;
                pulses++;
            end else if (width < root_min_low) begin
                root_min_low = width;
            end
            if (width < MIN_PULSE_PS)
                fail($sformatf("phase of %0d ps at the tree root, ending at level %b", width, `CLOCK_ROOT));
        end
        root_changed_ps = now_ps();
    end

    always @(`CLOCK_LEAF) begin
        if (measuring) begin
            int width;
            width = int'(now_ps() - leaf_changed_ps);
            if (`CLOCK_LEAF !== 1'b0 && `CLOCK_LEAF !== 1'b1)
                fail($sformatf("register clock pin is %b", `CLOCK_LEAF));
            if (`CLOCK_LEAF == 1'b0 && width < leaf_min_high)
                leaf_min_high = width;
            if (`CLOCK_LEAF == 1'b1 && width < leaf_min_low)
                leaf_min_low = width;
            if (width < MIN_PULSE_PS)
                fail($sformatf("phase of %0d ps at the register clock pin, ending at level %b", width, `CLOCK_LEAF));
        end
        leaf_changed_ps = now_ps();
    end

    // OUTPUT GATE ENABLES
    // A zero-delay simulator can merge a pulse of zero width into its neighbors, so the gate's own
    // inputs are checked too. At most one leg may be enabled, and an enable may change only while its
    // clock input is low and did not rise in the same time step. Otherwise the output carries a cut
    // phase or a pulse of 0 ps.
    longint fast_rise_ps = -1;
    longint slow_rise_ps = -1;
    int enable_changes = 0;

    always @(posedge `CLOCK_GATE_A1) fast_rise_ps = now_ps();
    always @(posedge `CLOCK_GATE_B1) slow_rise_ps = now_ps();

    always @(`CLOCK_GATE_A2) begin
        if (measuring) begin
            enable_changes++;
            if (`CLOCK_GATE_A1 !== 1'b0 || fast_rise_ps == now_ps())
                fail($sformatf("fast enable of the output gate went to %b with core_fast at %b: phase of 0 ps or cut",
                               `CLOCK_GATE_A2, `CLOCK_GATE_A1));
        end
    end

    always @(`CLOCK_GATE_B2) begin
        if (measuring) begin
            enable_changes++;
            if (`CLOCK_GATE_B1 !== 1'b0 || slow_rise_ps == now_ps())
                fail($sformatf("slow enable of the output gate went to %b with core_slow at %b: phase of 0 ps or cut",
                               `CLOCK_GATE_B2, `CLOCK_GATE_B1));
        end
    end

    always @(`CLOCK_GATE_A2 or `CLOCK_GATE_B2 or `CLOCK_GATE_C2) begin
        if (measuring && (`CLOCK_GATE_A2 !== 1'b0) + (`CLOCK_GATE_B2 !== 1'b0) + (`CLOCK_GATE_C2 !== 1'b0) > 1)
            fail($sformatf("output gate enables fast %b slow %b scan %b: more than one clock enabled",
                           `CLOCK_GATE_A2, `CLOCK_GATE_B2, `CLOCK_GATE_C2));
    end

    // PHASES
    task automatic run_phase(input string name, input int expected_high_ps);
        longint start;
        bit done;
        start = core_edges;
        traffic_on = 1'b1;
        done = 1'b0;
        while (!done) begin
            @(posedge `CLOCK_ROOT);
            done = notice_head == notice_tail && command_head == command_tail && !deq_valid;
            for (int i = 0; i < QUEUES; i++) begin
                if (hits_taken[queue_number[i]] < target[queue_number[i]])
                    done = 1'b0;
            end
            if (core_edges - start > PHASE_LIMIT)
                fail($sformatf("%s: traffic not finished after %0d core cycles (%0d commands outstanding, %0d notices waiting)",
                               name, PHASE_LIMIT, command_tail - command_head, notice_tail - notice_head));
        end
        traffic_on = 1'b0;
        if (root_last_high != expected_high_ps)
            fail($sformatf("%s: clock high phase %0d ps, expected %0d", name, root_last_high, expected_high_ps));
        $display("%s: %0d core cycles, %0d responses compared so far, high phase %0d ps",
                 name, core_edges - start, compared, root_last_high);
    endtask

    task automatic switch_clock(input bit to_slow);
        write_register(8'h02, 32'd1);
        poll_register(8'h03, 32'h1, 32'h1, "port hold");
        ports_closed_window = 1'b1;

        // A peek stays offered through the switch and must wait for the release
        offer_in_hold = 1'b1;
        write_register(8'h01, 32'(to_slow));
        poll_register(8'h01, 32'h111, to_slow ? 32'h011 : 32'h000, "clock select");
        repeat (4) @(posedge ring_clk);
        ports_closed_window = 1'b0;
        write_register(8'h02, 32'd0);
        offer_in_hold = 1'b0;
        $display("switched to %s at %0.1f ns", to_slow ? "SLOW" : "FAST", $realtime);
    endtask

    task automatic set_targets(input int hits_each);
        for (int i = 0; i < QUEUES; i++)
            target[queue_number[i]] = hits_each;
    endtask

    task automatic check_counters();
        logic [31:0] data;
        int expected [6];
        expected[0] = commands_taken;
        expected[1] = count_hit;
        expected[2] = count_not_ready;
        expected[3] = count_empty;
        expected[4] = count_error;
        expected[5] = notices_total;
        for (int i = 0; i < 6; i++) begin
            read_register(8'h10 + 8'(i), data);
            if (data !== 32'(expected[i]))
                fail($sformatf("counter %0d reads %0d, expected %0d", i, data, expected[i]));
        end
    endtask

    // SEQUENCE
    initial begin
        logic [31:0] data;
        int shortest;
        int shortest_of [3];

        #200;
        core_rst_n = 1'b1;
        mem_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        measuring = 1'b1;
        #100;
        read_register(8'h00, data);
        if (data !== 32'h4451_5001)
            fail($sformatf("ID reads %h", data));

        // Traffic in FAST, with packets left in every queue and walks in flight at the hold
        for (int i = 0; i < QUEUES; i++)
            queue_notices(queue_number[i], 8);
        set_targets(5);
        run_phase("FAST before the switch", fast_high_ps);
        for (int i = 0; i < QUEUES; i += 3)
            queue_notices(queue_number[i], 3);
        switch_clock(1'b1);

        // Traffic in SLOW
        for (int i = 0; i < QUEUES; i++)
            queue_notices(queue_number[i], 4);
        set_targets(9);
        run_phase("SLOW", SLOW_HIGH_PS);
        switch_clock(1'b0);

        // Traffic in FAST until every queue is empty
        for (int i = 0; i < QUEUES; i += 2)
            queue_notices(queue_number[i], 2);
        begin
            int notices_for [256];
            for (int q = 0; q < 256; q++)
                notices_for[q] = notices_queued[q];
            for (int n = notice_head; n < notice_tail; n++)
                notices_for[notice_fifo[n % NOTICE_SLOTS]]++;
            for (int i = 0; i < QUEUES; i++)
                target[queue_number[i]] = notices_for[queue_number[i]];
        end
        run_phase("FAST after the switch", fast_high_ps);
        for (int i = 0; i < QUEUES; i++)
            if (hits_taken[queue_number[i]] != notices_taken[queue_number[i]])
                fail($sformatf("queue %0d: %0d packets noticed, %0d delivered", queue_number[i],
                               notices_taken[queue_number[i]], hits_taken[queue_number[i]]));
        repeat (20) @(posedge `CLOCK_ROOT);
        check_counters();

        shortest = root_min_high;
        shortest_of[0] = root_min_low;
        shortest_of[1] = leaf_min_high;
        shortest_of[2] = leaf_min_low;
        foreach (shortest_of[i])
            if (shortest_of[i] < shortest)
                shortest = shortest_of[i];
        $display("SWITCHOVER PASS shortest pulse %0d ps (tree root high %0d low %0d, register clock pin high %0d low %0d), 2 switches, %0d enable changes, %0d commands, %0d hits compared, %0d reads",
                 shortest,
                 root_min_high, root_min_low, leaf_min_high, leaf_min_low, enable_changes, commands_taken, compared, reads_total);
        $finish;
    end

    // WATCHDOG
    initial begin
        #400000;
        fail("watchdog");
    end

endmodule
