// Simulation model of the fakeregfile_64x64 macro: masked overwrite on wclk, registered read on rclk.
module fakeregfile_64x64 (
    rdata_out,
    raddr_in,
    ren_in,
    rclk,
    wdata_in,
    waddr_in,
    wmask_in,
    wen_in,
    wclk
);

    parameter BITS = 64;
    parameter WORD_DEPTH = 64;
    parameter ADDR_WIDTH = 6;

    output reg [BITS-1:0]   rdata_out;
    input  [ADDR_WIDTH-1:0] raddr_in;
    input                   ren_in;
    input                   rclk;
    input  [BITS-1:0]       wdata_in;
    input  [ADDR_WIDTH-1:0] waddr_in;
    input  [BITS-1:0]       wmask_in;
    input                   wen_in;
    input                   wclk;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // READ PORT
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end else begin
            rdata_out <= {BITS{1'bx}};
        end
    end

endmodule
