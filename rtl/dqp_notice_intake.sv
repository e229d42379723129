// Notice intake: ntc port register, placement of each notice, and the queue-state SRAM port.
module dqp_notice_intake (
    input  logic        clk,
    input  logic        rst,
    input  logic        port_hold,

    input  logic        ntc_valid,
    output logic        ntc_ready,
    input  logic [47:0] ntc_data,

    // notice in its placement cycle
    output logic        notice_valid,
    output logic [7:0]  notice_queue,
    output logic [31:0] notice_address,
    input  logic        notice_dram_zero,
    input  logic        notice_space_two,
    input  logic        owner_found,
    input  logic        free_found,
    output logic        notice_forward,
    output logic        notice_bind,

    // queue state port
    input  logic        fetch_request,
    input  logic [7:0]  fetch_queue,
    output logic        fetch_grant,
    input  logic        write_back_request,
    input  logic [7:0]  write_back_queue,
    input  logic [31:0] write_back_address,
    output logic        write_back_grant,
    output logic [31:0] queue_state_data
);

    logic        first_word;                 // the queue had nothing left in DRAM
    logic        notice_write;

    logic        state_enable;
    logic        state_write;
    logic [7:0]  state_address;
    logic [31:0] state_write_data;
    logic [63:0] state_read_data;
    logic        state_read_stage;

    // PORT REGISTER
    always_ff @(posedge clk) begin
        if (rst) begin
            ntc_ready    <= 1'b0;
            notice_valid <= 1'b0;
        end else begin
            ntc_ready    <= !port_hold;
            notice_valid <= ntc_valid && ntc_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (ntc_valid && ntc_ready) begin
            notice_address <= ntc_data[31:0];
            notice_queue   <= ntc_data[39:32];
        end
    end

    // PLACEMENT
    // Only the first word of a queue's DRAM part needs an address placed. A bound walker
    // takes it, else a free walker if the queue has room for two words, else the queue state.
    assign first_word     = notice_valid && notice_dram_zero;
    assign notice_forward = first_word && owner_found;
    assign notice_bind    = first_word && !owner_found && notice_space_two && free_found;
    assign notice_write   = first_word && !owner_found && !(notice_space_two && free_found);

    // QUEUE STATE PORT
    // Notices come first, so the intake never holds one back.
    assign write_back_grant = write_back_request && !notice_write;
    assign fetch_grant      = fetch_request && !notice_write && !write_back_request;

    always_ff @(posedge clk) begin
        if (rst) begin
            state_enable <= 1'b0;
            state_write  <= 1'b0;
        end else begin
            state_enable <= notice_write || write_back_request || fetch_request;
            state_write  <= notice_write || write_back_request;
        end
    end

    always_ff @(posedge clk) begin
        if (notice_write) begin
            state_address    <= notice_queue;
            state_write_data <= notice_address;
        end else if (write_back_request) begin
            state_address    <= write_back_queue;
            state_write_data <= write_back_address;
        end else if (fetch_request) begin
            state_address    <= fetch_queue;
        end
    end

    dqp_sram_256x64 u_queue_state (
        .clk          (clk),
        .chip_enable  (state_enable),
        .write_enable (state_write),
        .address      (state_address),
        .write_data   ({32'd0, state_write_data}),
        .read_data    (state_read_data)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            state_read_stage <= 1'b0;
        end else begin
            state_read_stage <= state_enable && !state_write;
        end
    end

    always_ff @(posedge clk) begin
        if (state_read_stage) begin
            queue_state_data <= state_read_data[31:0];
        end
    end

endmodule
