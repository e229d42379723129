// Register ring station: message forwarding, configuration and status registers, clock select.
module dqp_ring_station (
    input  logic        clk,                   // ring tree clock
    input  logic        rst,                   // synchronized ring reset
    input  logic        ring_in_valid,
    output logic        ring_in_ready,
    input  logic [47:0] ring_in_data,
    output logic        ring_out_valid,
    input  logic        ring_out_ready,
    output logic [47:0] ring_out_data,
    // core domain
    output logic        port_hold_request,
    output logic        read_request,          // toggle
    output logic [2:0]  read_index,
    input  logic        read_acknowledge,      // toggle
    input  logic [31:0] read_data,
    input  logic [3:0]  core_status,           // replay, memory reset, core reset, closed
    // clock switch
    output logic        switch_select,         // 1 = SLOW
    input  logic        fast_active,
    input  logic        slow_active
);

    localparam logic [31:0] BLOCK_ID = 32'h44515001;

    localparam logic [7:0] ADDRESS_ID           = 8'h00;
    localparam logic [7:0] ADDRESS_CLOCK_SELECT = 8'h01;
    localparam logic [7:0] ADDRESS_PORT_HOLD    = 8'h02;
    localparam logic [7:0] ADDRESS_PORT_STATUS  = 8'h03;

    localparam logic [1:0] KIND_READ          = 2'd0;
    localparam logic [1:0] KIND_WRITE         = 2'd1;
    localparam logic [1:0] KIND_READ_RESPONSE = 2'd2;
    localparam logic [1:0] KIND_WRITE_ACK     = 2'd3;

    logic        input_valid;
    logic [47:0] input_message;
    logic        output_valid;
    logic [47:0] output_message;

    logic [31:0] message_data;
    logic [7:0]  message_register;
    logic [5:0]  message_hops;
    logic [1:0]  message_kind;
    logic        message_is_request;
    logic        message_is_local;
    logic        local_read;
    logic        local_write;
    logic        counter_read;

    logic        output_free;
    logic        read_waiting;
    logic        acknowledge_seen;
    logic        read_done;
    logic        message_step;
    logic [31:0] register_value;
    logic [47:0] message_out;

    logic [3:0]  status_seen;
    logic        ports_closed_seen;
    logic        core_reset_seen;
    logic [1:0]  clock_status_seen;
    logic        fast_active_seen;
    logic        slow_active_seen;
    logic        mux_settled;
    logic        mux_busy;
    logic        requested_rate;
    logic        switch_busy;

    // CROSSINGS IN
    dqp_sync #(.WIDTH(4), .STAGES(2)) u_status_sync (
        .clk      (clk),
        .rst      (1'b0),
        .data_in  (core_status),
        .data_out (status_seen)
    );

    dqp_sync #(.WIDTH(2), .STAGES(2)) u_clock_status_sync (
        .clk      (clk),
        .rst      (1'b0),
        .data_in  ({slow_active, fast_active}),
        .data_out (clock_status_seen)
    );

    dqp_sync #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
        .clk      (clk),
        .rst      (1'b0),
        .data_in  (read_acknowledge),
        .data_out (acknowledge_seen)
    );

    assign ports_closed_seen = status_seen[0];
    assign core_reset_seen = status_seen[1];
    assign fast_active_seen = clock_status_seen[0];
    assign slow_active_seen = clock_status_seen[1];

    // INPUT REGISTER
    assign ring_in_ready = ~input_valid & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
        end else if (ring_in_valid && ring_in_ready) begin
            input_valid <= 1'b1;
        end else if (message_step) begin
            input_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (ring_in_valid && ring_in_ready) begin
            input_message <= ring_in_data;
        end
    end

    // DECODE
    assign message_data = input_message[31:0];
    assign message_register = input_message[39:32];
    assign message_hops = input_message[45:40];
    assign message_kind = input_message[47:46];
    assign message_is_request = (message_kind == KIND_READ) | (message_kind == KIND_WRITE);
    assign message_is_local = message_is_request & (message_hops == 6'd0);
    assign local_read = message_is_local & (message_kind == KIND_READ);
    assign local_write = message_is_local & (message_kind == KIND_WRITE);
    assign counter_read = local_read & (message_register[7:3] == 5'b00010);

    // COUNTER READ HANDSHAKE
    // A counter read holds the ring until the core domain has answered
    assign read_done = read_waiting & (acknowledge_seen == read_request);
    assign output_free = ~output_valid | ring_out_ready;
    assign message_step = input_valid & output_free & (~counter_read | read_done);

    always_ff @(posedge clk) begin
        if (rst) begin
            read_request <= 1'b0;
            read_waiting <= 1'b0;
        end else if (input_valid && counter_read && !read_waiting) begin
            read_request <= ~read_request;
            read_waiting <= 1'b1;
        end else if (message_step) begin
            read_waiting <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (input_valid && counter_read && !read_waiting) begin
            read_index <= message_register[2:0];
        end
    end

    // CLOCK SELECT
    // The select reaches the mux only with the ports closed and the mux at rest, because a select
    // that changes during a switch could enable both legs
    assign mux_settled = fast_active_seen ^ slow_active_seen;
    assign mux_busy = ~mux_settled | (switch_select != slow_active_seen);
    assign switch_busy = mux_busy | (requested_rate != switch_select);

    always_ff @(posedge clk) begin
        if (rst && core_reset_seen) begin
            switch_select <= 1'b0;
        end else if (!rst && ports_closed_seen && !mux_busy) begin
            switch_select <= requested_rate;
        end
    end

    // A ring reset alone reloads the requested rate from the mux, so that no switch follows
    always_ff @(posedge clk) begin
        if (rst) begin
            if (!mux_busy) begin
                requested_rate <= slow_active_seen;
            end
        end else if (message_step && local_write && message_register == ADDRESS_CLOCK_SELECT) begin
            requested_rate <= message_data[0];
        end
    end

    // PORT HOLD
    always_ff @(posedge clk) begin
        if (rst) begin
            port_hold_request <= 1'b0;
        end else if (message_step && local_write && message_register == ADDRESS_PORT_HOLD) begin
            port_hold_request <= message_data[0];
        end
    end

    // READ VALUES
    always_comb begin
        register_value = '0;
        if (counter_read) begin
            register_value = read_data;
        end else begin
            case (message_register)
                ADDRESS_ID: begin
                    register_value = BLOCK_ID;
                end
                ADDRESS_CLOCK_SELECT: begin
                    register_value[0] = requested_rate;
                    register_value[4] = slow_active_seen;
                    register_value[8] = switch_busy;
                end
                ADDRESS_PORT_HOLD: begin
                    register_value[0] = port_hold_request;
                end
                ADDRESS_PORT_STATUS: begin
                    register_value[3:0] = status_seen;
                end
                default: begin
                    register_value = '0;
                end
            endcase
        end
    end

    // OUTPUT REGISTER
    always_comb begin
        message_out = input_message;
        if (local_read) begin
            message_out = {KIND_READ_RESPONSE, message_hops, message_register, register_value};
        end else if (local_write) begin
            message_out = {KIND_WRITE_ACK, message_hops, message_register, message_data};
        end else if (message_is_request) begin
            message_out = {message_kind, message_hops - 6'd1, message_register, message_data};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            output_valid <= 1'b0;
        end else if (message_step) begin
            output_valid <= 1'b1;
        end else if (ring_out_ready) begin
            output_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (message_step) begin
            output_message <= message_out;
        end
    end

    assign ring_out_valid = output_valid & ~rst;
    assign ring_out_data = output_message;

endmodule
