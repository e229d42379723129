// Command intake: deq port register (D0) and the status decision of D1.
module dqp_command_intake (
    input  logic        clk,
    input  logic        rst,

    input  logic        deq_valid,
    input  logic        deq_ready,
    input  logic [15:0] deq_data,

    // D0 towards the queue table
    output logic [7:0]  lookup_queue,
    output logic [15:0] lookup_high,
    output logic [15:0] lookup_low,
    output logic        lookup_remove,
    input  logic        lookup_hit,
    input  logic        lookup_empty,
    input  logic        lookup_extension,
    input  logic [1:0]  lookup_bank,

    // D1 decision
    output logic        command_valid,
    output logic [1:0]  command_status,
    output logic [5:0]  command_id,
    output logic        command_pointers,
    output logic        command_pair,
    output logic        dequeue_pointer_read
);

    localparam logic [1:0] HIT       = 2'd0;
    localparam logic [1:0] NOT_READY = 2'd1;
    localparam logic [1:0] EMPTY     = 2'd2;
    localparam logic [1:0] ERROR     = 2'd3;

    logic       d0_valid;
    logic [7:0] d0_queue;
    logic [15:0] d0_high;                        // predecoded queue, zero for no lookup
    logic [15:0] d0_low;
    logic [5:0] d0_id;
    logic [1:0] d0_opcode;
    logic       reserved_opcode;
    logic       dequeue_read;

    // PORT REGISTER
    always_ff @(posedge clk) begin
        if (rst) begin
            d0_valid <= 1'b0;
            d0_high  <= '0;
        end else begin
            d0_valid <= deq_valid && deq_ready;
            d0_high  <= (deq_valid && deq_ready && !deq_data[15]) ? 16'd1 << deq_data[7:4] : 16'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (deq_valid && deq_ready) begin
            d0_queue  <= deq_data[7:0];
            d0_low    <= 16'd1 << deq_data[3:0];
            d0_id     <= deq_data[13:8];
            d0_opcode <= deq_data[15:14];
        end
    end

    // D1
    assign reserved_opcode = d0_opcode[1];
    assign lookup_queue    = d0_queue;
    assign lookup_high     = d0_high;
    assign lookup_low      = d0_low;
    assign lookup_remove   = (d0_opcode == 2'd0);

    always_comb begin
        if (reserved_opcode) begin
            command_status = ERROR;
        end else if (lookup_hit) begin
            command_status = HIT;
        end else if (lookup_empty) begin
            command_status = EMPTY;
        end else begin
            command_status = NOT_READY;
        end
    end

    assign command_valid        = d0_valid;
    assign command_id           = d0_id;
    // The high predecode is zero without a valid lookup, so the hit needs no qualifier, which
    // keeps the pointer store decision short behind the queue table read.
    assign dequeue_read         = lookup_hit;
    assign dequeue_pointer_read = dequeue_read && lookup_extension;
    assign command_pointers     = dequeue_pointer_read;
    assign command_pair         = lookup_bank[1];

endmodule
