// Simulation model of the 256x128 single-port SRAM macro.
module fakeram_256x128 (
    input  wire         clk,
    output reg  [127:0] rd_out,
    input  wire         we_in,
    input  wire         ce_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in
);

    reg [127:0] mem [0:255];

    // A write leaves rd_out unchanged.
    always @(posedge clk) begin
        if (ce_in & we_in)
            mem[addr_in] <= wd_in;
        if (ce_in & ~we_in)
            rd_out <= mem[addr_in];
    end

endmodule
