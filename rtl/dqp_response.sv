// Response unit: D1 to D6 of the dequeue pipeline, the response buffer and the rsp port register.
module dqp_response (
    input  logic         clk,
    input  logic         rst,
    input  logic         port_rst,      // synchronized reset, one cycle ahead of rst
    input  logic         scan_enable,
    input  logic         port_hold,

    input  logic         deq_valid,
    output logic         deq_ready,
    input  logic         ntc_ready,
    output logic         ports_closed,

    // command leaving D1
    input  logic         command_valid,
    input  logic [1:0]   command_status,
    input  logic [5:0]   command_id,
    input  logic         command_pointers,
    input  logic         command_pair,

    // D3 registers of the line cache
    input  logic [127:0] pair_data [2],
    input  logic [119:0] pointer_data,

    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [255:0] rsp_data
);

    localparam logic [1:0] HIT = 2'd0;

    logic [2:0]   stage_valid;                   // D1 to D3
    logic [1:0]   stage_status   [3];
    logic [5:0]   stage_id       [3];
    logic [2:0]   stage_pointers;
    logic [2:0]   stage_pair;

    logic         d4_valid;
    logic [255:0] d4_data;
    logic         d4_clk;
    logic         d5_valid;
    logic [255:0] d5_data;
    logic         d5_clk;
    logic         port_data_load;
    logic         port_clk;

    logic [255:0] buffer_data [8];
    logic [2:0]   buffer_write;
    logic [2:0]   buffer_read;
    logic [3:0]   buffer_count;
    logic         buffer_push;
    logic         buffer_pop;
    logic         port_load;

    logic [3:0]   outstanding;
    logic [3:0]   outstanding_next;
    logic         accept;
    logic         taken;

    // D1 TO D3
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[1:0], command_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_status[0] <= command_status;
        stage_id[0]     <= command_id;
        stage_status[1] <= stage_status[0];
        stage_id[1]     <= stage_id[0];
        stage_status[2] <= stage_status[1];
        stage_id[2]     <= stage_id[1];
        stage_pointers  <= {stage_pointers[1:0], command_pointers};
        stage_pair      <= {stage_pair[1:0], command_pair};
    end

    // D4: SECOND 2:1 AND MERGE
    always_ff @(posedge clk) begin
        if (rst) begin
            d4_valid <= 1'b0;
            d5_valid <= 1'b0;
        end else begin
            d4_valid <= stage_valid[2];
            d5_valid <= d4_valid;
        end
    end

    // The wide data registers are clock gated, so they need no hold mux.
    dqp_clock_gate u_d4_gate (
        .clk         (clk),
        .enable      (stage_valid[2]),
        .test_enable (scan_enable),
        .gated_clk   (d4_clk)
    );

    always_ff @(posedge d4_clk) begin
        d4_data[255:254] <= stage_status[2];
        d4_data[253:248] <= stage_id[2];
        d4_data[247:128] <= stage_pointers[2] ? pointer_data : 120'd0;
        d4_data[127:0]   <= (stage_status[2] == HIT) ? pair_data[stage_pair[2]] : 128'd0;
    end

    // D5: EASTWARD TRAVEL
    dqp_clock_gate u_d5_gate (
        .clk         (clk),
        .enable      (d4_valid),
        .test_enable (scan_enable),
        .gated_clk   (d5_clk)
    );

    always_ff @(posedge d5_clk) begin
        d5_data <= d4_data;
    end

    // RESPONSE BUFFER
    // D5 goes straight to the port register when nothing waits, else through the buffer.
    // rsp_ready reaches only the pointers, the count, rsp_valid and the port register's gate:
    // every valid D5 is written into the entry under the write pointer, which is free, and the
    // pointer moves only when the response stays in the buffer. The entries' gates and the port
    // data select are thus decided from registered state alone (change R26).
    assign port_load   = (!rsp_valid || rsp_ready) && !port_hold;
    assign buffer_pop  = port_load && buffer_count != 4'd0;
    assign buffer_push = d5_valid && !(port_load && buffer_count == 4'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            buffer_write <= '0;
            buffer_read  <= '0;
            buffer_count <= '0;
        end else begin
            if (buffer_push) begin
                buffer_write <= buffer_write + 3'd1;
            end
            if (buffer_pop) begin
                buffer_read <= buffer_read + 3'd1;
            end
            if (buffer_push && !buffer_pop) begin
                buffer_count <= buffer_count + 4'd1;
            end else if (buffer_pop && !buffer_push) begin
                buffer_count <= buffer_count - 4'd1;
            end
        end
    end

    for (genvar i = 0; i < 8; i++) begin : g_buffer
        logic gated_clk;

        dqp_clock_gate u_gate (
            .clk         (clk),
            .enable      (d5_valid && buffer_write == 3'(i)),
            .test_enable (scan_enable),
            .gated_clk   (gated_clk)
        );

        logic [255:0] entry;

        always_ff @(posedge gated_clk) begin
            entry <= d5_data;
        end

        assign buffer_data[i] = entry;
    end

    // D6: PORT REGISTER
    always_ff @(posedge clk) begin
        if (port_rst) begin
            rsp_valid <= 1'b0;
        end else if (port_load) begin
            rsp_valid <= buffer_count != 4'd0 || d5_valid;
        end else if (rsp_ready) begin
            rsp_valid <= 1'b0;
        end
    end

    assign port_data_load = buffer_pop || (port_load && d5_valid);

    dqp_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_data_load),
        .test_enable (scan_enable),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        rsp_data <= (buffer_count != 4'd0) ? buffer_data[buffer_read] : d5_data;
    end

    // COMMAND CREDIT
    // Every accepted command must find a place in the buffer or the port register even if
    // rsp_ready stays low, so deq_ready falls once nine responses are owed.
    assign accept           = deq_valid && deq_ready;
    assign taken            = rsp_valid && rsp_ready;
    assign outstanding_next = outstanding + {3'd0, accept} - {3'd0, taken};

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding  <= '0;
            ports_closed <= 1'b0;
        end else begin
            outstanding  <= outstanding_next;
            ports_closed <= port_hold && !deq_ready && !ntc_ready && !rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (port_rst) begin
            deq_ready <= 1'b0;
        end else begin
            deq_ready <= !port_hold && outstanding_next <= 4'd8;
        end
    end

endmodule
