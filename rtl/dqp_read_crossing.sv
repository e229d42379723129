// Read path from the core clock to mem_clk: flop FIFO, mrd port register and count of reads in flight.
module dqp_read_crossing (
    // core side
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        rd_valid,
    output logic        rd_ready,
    input  logic [31:0] rd_addr,
    input  logic [7:0]  rd_tag,
    output logic        mem_reset_active,   // memory reset seen in the core domain
    // memory side
    input  logic        mem_clk,
    input  logic        mem_rst,
    output logic        mrd_valid,
    input  logic        mrd_ready,
    output logic [39:0] mrd_data,
    input  logic        return_accepted,    // mrt transfer, from the return crossing
    output logic        drop_returns,       // returns belong to reads of a core before its reset
    output logic        core_reset_memory,  // core reset seen in the mem_clk domain

    input  logic        scan_enable
);

    localparam int DEPTH = 8;
    localparam int RESET_HOLD = 6;

    logic        memory_reset_seen;
    logic        core_reset;     // this unit's copy of core_rst
    logic        core_crossing_reset;
    logic [RESET_HOLD-1:0] core_reset_history;
    logic        core_pointer_clear;
    logic [3:0]  write_pointer;
    logic [3:0]  write_pointer_next;
    logic [3:0]  write_gray;
    logic [3:0]  read_gray_seen;
    logic        fifo_full;
    logic        write_accept;
    logic [DEPTH-1:0][39:0] fifo_entry;

    logic        core_reset_seen;
    logic        memory_reset;   // this unit's copy of mem_rst
    logic        memory_crossing_reset;
    logic [RESET_HOLD-1:0] memory_reset_history;
    logic        memory_pointer_clear;
    logic [3:0]  read_pointer;
    logic [3:0]  read_pointer_next;
    logic [3:0]  read_gray;
    logic [3:0]  write_gray_seen;
    logic        fifo_empty;
    logic        port_load;
    logic        port_valid;
    logic        read_sent;
    logic [8:0]  reads_in_flight;   // up to 256 tags

    // CORE SIDE
    dqp_sync #(.WIDTH(1), .STAGES(2)) u_memory_reset_sync (
        .clk      (core_clk),
        .rst      (1'b0),
        .data_in  (mem_rst),
        .data_out (memory_reset_seen)
    );

    always_ff @(posedge core_clk) begin
        mem_reset_active <= memory_reset_seen;
    end

    // The core side takes a registered copy of core_rst like every core unit. The memory side's
    // synchronizer below takes core_rst itself.
    (* keep *)
    always_ff @(posedge core_clk) begin
        core_reset <= core_rst;
    end

    assign core_crossing_reset = core_reset | mem_reset_active;

    // Pointers are cleared only after the reset has stood for a few cycles, so that the other
    // side has seen the reset before the Gray pointer jumps
    always_ff @(posedge core_clk) begin
        if (!core_crossing_reset) begin
            core_reset_history <= '0;
        end else begin
            core_reset_history <= {core_reset_history[RESET_HOLD-2:0], 1'b1};
        end
    end

    assign core_pointer_clear = core_crossing_reset & core_reset_history[RESET_HOLD-1];

    dqp_sync #(.WIDTH(4), .STAGES(2)) u_read_pointer_sync (
        .clk      (core_clk),
        .rst      (1'b0),
        .data_in  (read_gray),
        .data_out (read_gray_seen)
    );

    assign fifo_full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
    assign rd_ready = ~fifo_full & ~core_crossing_reset;
    assign write_accept = rd_valid & rd_ready;
    assign write_pointer_next = write_pointer + 4'd1;

    always_ff @(posedge core_clk) begin
        if (core_pointer_clear) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write_accept) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // FIFO entries are clock gated, so they need no hold mux.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [39:0] entry;

        dqp_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (write_accept & (write_pointer[2:0] == 3'(i))),
            .test_enable (scan_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= {rd_tag, rd_addr};
        end

        assign fifo_entry[i] = entry;
    end

    // MEMORY SIDE
    // The memory logic takes its own registered copy of mem_rst, one cycle later, to avoid one
    // flop fanned out across the block. Only the mrd port register and the core's synchronizer take
    // mem_rst itself, so the port closes on the edge on which the logic enters reset.
    (* keep *)
    always_ff @(posedge mem_clk) begin
        memory_reset <= mem_rst;
    end

    dqp_sync #(.WIDTH(1), .STAGES(2)) u_core_reset_sync (
        .clk      (mem_clk),
        .rst      (1'b0),
        .data_in  (core_rst),
        .data_out (core_reset_seen)
    );

    always_ff @(posedge mem_clk) begin
        core_reset_memory <= core_reset_seen;
    end

    assign memory_crossing_reset = memory_reset | core_reset_memory;

    always_ff @(posedge mem_clk) begin
        if (!memory_crossing_reset) begin
            memory_reset_history <= '0;
        end else begin
            memory_reset_history <= {memory_reset_history[RESET_HOLD-2:0], 1'b1};
        end
    end

    assign memory_pointer_clear = memory_crossing_reset & memory_reset_history[RESET_HOLD-1];

    dqp_sync #(.WIDTH(4), .STAGES(2)) u_write_pointer_sync (
        .clk      (mem_clk),
        .rst      (1'b0),
        .data_in  (write_gray),
        .data_out (write_gray_seen)
    );

    assign fifo_empty = (read_gray == write_gray_seen);
    assign port_load = ~fifo_empty & ~memory_crossing_reset & ~drop_returns & (~port_valid | mrd_ready);
    assign read_pointer_next = read_pointer + 4'd1;

    always_ff @(posedge mem_clk) begin
        if (memory_pointer_clear) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (port_load) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // MRD PORT REGISTER
    // A read on offer when the core resets stays until it is taken, and its return is then dropped
    always_ff @(posedge mem_clk) begin
        if (mem_rst) begin
            port_valid <= 1'b0;
        end else if (port_load) begin
            port_valid <= 1'b1;
        end else if (mrd_ready) begin
            port_valid <= 1'b0;
        end
    end

    assign mrd_valid = port_valid;

    always_ff @(posedge mem_clk) begin
        if (port_load) begin
            mrd_data <= fifo_entry[read_pointer[2:0]];
        end
    end

    // READS IN FLIGHT
    assign read_sent = mrd_valid & mrd_ready;

    always_ff @(posedge mem_clk) begin
        if (memory_reset) begin
            reads_in_flight <= '0;
        end else if (read_sent && !(return_accepted && reads_in_flight != '0)) begin
            reads_in_flight <= reads_in_flight + 9'd1;
        end else if (!read_sent && return_accepted && reads_in_flight != '0) begin
            reads_in_flight <= reads_in_flight - 9'd1;
        end
    end

    // Returns after a core reset answer the old core's tags, so they are dropped until none is
    // left. A read still on offer belongs to the old core as well, since no read loads while
    // returns are dropped, and the port is counted until its read has gone and come back.
    always_ff @(posedge mem_clk) begin
        if (memory_reset) begin
            drop_returns <= 1'b0;
        end else if (core_reset_memory) begin
            drop_returns <= 1'b1;
        end else if (reads_in_flight == '0 && !port_valid) begin
            drop_returns <= 1'b0;
        end
    end

endmodule
