`timescale 1ns/1ps

module dqp_reset_x_tb;

    // SETTINGS
    localparam real RESET_NS = 100.0;     // the specified minimum reset length
    localparam real IDLE_NS = 300.0;

    // CLOCKS AND RESETS
    logic core_fast = 1'b0;
    logic core_slow = 1'b0;
    logic mem_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic mem_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    initial forever #0.4444 core_fast = ~core_fast;
    initial begin
        #0.211;
        forever #0.6666 core_slow = ~core_slow;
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
    wire         deq_ready;
    wire         ntc_ready;
    wire         rsp_valid;
    wire [255:0] rsp_data;
    wire         mrd_valid;
    wire [39:0]  mrd_data;
    wire         mrt_ready;
    wire         ring_in_ready;
    wire         ring_out_valid;
    wire [47:0]  ring_out_data;
    wire [15:0]  scan_out;

    dqp_top dut (
        .core_fast      (core_fast),
        .core_slow      (core_slow),
        .mem_clk        (mem_clk),
        .ring_clk       (ring_clk),
        .scan_clk       (1'b0),
        .core_rst_n     (core_rst_n),
        .mem_rst_n      (mem_rst_n),
        .ring_rst_n     (ring_rst_n),
        .deq_valid      (1'b0),
        .deq_ready      (deq_ready),
        .deq_data       (16'h0),
        .ntc_valid      (1'b0),
        .ntc_ready      (ntc_ready),
        .ntc_data       (48'h0),
        .rsp_valid      (rsp_valid),
        .rsp_ready      (1'b1),
        .rsp_data       (rsp_data),
        .mrd_valid      (mrd_valid),
        .mrd_ready      (1'b1),
        .mrd_data       (mrd_data),
        .mrt_valid      (1'b0),
        .mrt_ready      (mrt_ready),
        .mrt_data       (136'h0),
        .ring_in_valid  (1'b0),
        .ring_in_ready  (ring_in_ready),
        .ring_in_data   (48'h0),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (1'b1),
        .ring_out_data  (ring_out_data),
        .scan_in        (16'h0),
        .scan_out       (scan_out),
        .scan_enable    (1'b0),
        .scan_mode      (1'b0)
    );

    // CONTROL OUTPUTS
    // ring_out_data is left out, because it is data that is read only with ring_out_valid.
    wire [22:0] control = {deq_ready, ntc_ready, rsp_valid, mrd_valid, mrt_ready, ring_in_ready,
                           ring_out_valid, scan_out};

    function automatic string unknown_ports();
        string names;
        names = "";
        if ($isunknown(deq_ready)) names = {names, " deq_ready"};
        if ($isunknown(ntc_ready)) names = {names, " ntc_ready"};
        if ($isunknown(rsp_valid)) names = {names, " rsp_valid"};
        if ($isunknown(mrd_valid)) names = {names, " mrd_valid"};
        if ($isunknown(mrt_ready)) names = {names, " mrt_ready"};
        if ($isunknown(ring_in_ready)) names = {names, " ring_in_ready"};
        if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
        for (int i = 0; i < 16; i++)
            if ($isunknown(scan_out[i])) names = {names, $sformatf(" scan_out[%0d]", i)};
        return names;
    endfunction

    // X WATCH
    // Armed once the power-up reset has acted, and from then on every change of a control output
    // is checked, through the later resets too
    bit    armed = 1'b0;
    string step = "";
    int    failures = 0;
    int    checks = 0;

    task automatic check(input string when);
        checks++;
        if ($isunknown(control)) begin
            failures++;
            $display("X at %0.3f ns, %s, %s:%s", $realtime, step, when, unknown_ports());
        end
    endtask

    always @(control) begin
        if (armed && failures < 20)
            check("output change");
    end

    task automatic reset_step(input string name, input bit core, input bit memory, input bit ring);
        step = name;
        if (core) core_rst_n = 1'b0;
        if (memory) mem_rst_n = 1'b0;
        if (ring) ring_rst_n = 1'b0;
        #(RESET_NS);
        check("end of reset");
        armed = 1'b1;
        core_rst_n = 1'b1;
        mem_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #(IDLE_NS);
        check("after release");
    endtask

    // SEQUENCE
    initial begin
        reset_step("all resets from power-up", 1'b1, 1'b1, 1'b1);
        reset_step("core reset alone", 1'b1, 1'b0, 1'b0);
        reset_step("memory reset alone", 1'b0, 1'b1, 1'b0);
        reset_step("ring reset alone", 1'b0, 1'b0, 1'b1);
        reset_step("all resets together", 1'b1, 1'b1, 1'b1);
        if (failures > 0)
            $display("RESET-X FAIL %0d of %0d checks saw an unknown control output", failures, checks);
        else
            $display("RESET-X PASS %0d checks over five reset steps, no unknown control output", checks);
        $finish;
    end

endmodule
