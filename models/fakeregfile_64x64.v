// Simulation model of the 64x64 two-port register file macro.
module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        wclk,
    output reg  [63:0] rdata_out,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:63];

    // READ PORT
    // A read of the word being written at the same edge returns the old word.
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

    // WRITE PORT
    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
