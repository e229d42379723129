`timescale 1ns/1ps
// The running script writes chains.svh (the length and inversion of each chain found in the
// netlist, length 0 for a missing chain) and probes.svh (the core tree root).
`include "probes.svh"

module dqp_scan_shift_tb;

    // SETTINGS
    localparam int CHAINS = 16;
    localparam real SCAN_PERIOD = 10.0;
    localparam int EXTRA_SHIFTS = 64;

    int chain_length [CHAINS];
    bit chain_inverting [CHAINS];

    initial begin
        for (int k = 0; k < CHAINS; k++) begin
            chain_length[k] = 0;
            chain_inverting[k] = 1'b0;
        end
`include "chains.svh"
    end

    // CLOCKS
    // Both functional clocks, mem_clk and ring_clk run through the whole shift
    logic core_fast = 1'b0;
    logic core_slow = 1'b0;
    logic mem_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic scan_clk = 1'b1;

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
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;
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

    dqp_top dut (
        .core_fast      (core_fast),
        .core_slow      (core_slow),
        .mem_clk        (mem_clk),
        .ring_clk       (ring_clk),
        .scan_clk       (scan_clk),
        .core_rst_n     (1'b0),
        .mem_rst_n      (1'b0),
        .ring_rst_n     (1'b0),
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
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .scan_enable    (1'b1),
        .scan_mode      (1'b1)
    );

    // PATTERN
    function automatic bit pattern_bit(input int chain, input int shift);
        logic [63:0] x;
        x = {32'(chain) + 32'h5CA0_0000, 32'(shift)};
        x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
        x = x ^ (x >> 31);
        return x[17];
    endfunction

    // TREE EDGES
    // In scan mode the core tree must carry scan_clk alone
    bit counting = 1'b0;
    int scan_edges = 0;
    int root_edges = 0;

    always @(posedge scan_clk) if (counting) scan_edges++;
    always @(posedge `CLOCK_ROOT) if (counting) root_edges++;

    // SHIFT
    // Inputs change a quarter period after the rising edge, before the falling edge that clocks
    // chain 15, so a rising-edge chain and a falling-edge chain both show bit j - length at
    // sample j.
    initial begin
        int shifts;
        int errors;
        int checked;
        int first_error [CHAINS];
        int present;
        string lengths;

        shifts = 0;
        present = 0;
        lengths = "";
        for (int k = 0; k < CHAINS; k++) begin
            first_error[k] = -1;
            if (chain_length[k] > shifts)
                shifts = chain_length[k];
            if (chain_length[k] > 0) begin
                present++;
                lengths = {lengths, $sformatf(" %0d:%0d", k, chain_length[k])};
            end
        end
        shifts += EXTRA_SHIFTS;
        errors = 0;
        checked = 0;

        #(SCAN_PERIOD / 4);
        counting = 1'b1;
        for (int j = 0; j < shifts; j++) begin
            for (int k = 0; k < CHAINS; k++) begin
                if (chain_length[k] > 0 && j >= chain_length[k]) begin
                    checked++;
                    if (scan_out[k] !== (pattern_bit(k, j - chain_length[k]) ^ chain_inverting[k])) begin
                        errors++;
                        if (first_error[k] < 0)
                            first_error[k] = j;
                    end
                end
            end
            for (int k = 0; k < CHAINS; k++)
                scan_in[k] = pattern_bit(k, j);
            #(SCAN_PERIOD / 4) scan_clk = 1'b0;
            #(SCAN_PERIOD / 2) scan_clk = 1'b1;
            #(SCAN_PERIOD / 4);
        end

        for (int k = 0; k < CHAINS; k++)
            if (first_error[k] >= 0)
                $display("chain %0d: scan_out differs first at shift %0d (length %0d)", k, first_error[k], chain_length[k]);
        if (root_edges != scan_edges)
            $display("SCAN FAIL the core tree root saw %0d rising edges for %0d of scan_clk", root_edges, scan_edges);
        else if (present == 0)
            $display("SCAN FAIL no chain to shift");
        else if (errors > 0)
            $display("SCAN FAIL %0d of %0d shifted bits wrong", errors, checked);
        else
            $display("SCAN PASS %0d chains (chain:length%s), %0d shifts, %0d bits checked, core tree %0d edges",
                     present, lengths, shifts, checked, root_edges);
        $finish;
    end

endmodule
