// Record rows of the windows held between row arrival and output.
module rbp_window_store #(
    parameter SLOTS = 8,
    parameter ROWS = 4,
    parameter ROW_BITS = 2
) (
    input  wire                     clk,
    input  wire                     test_mode,
    input  wire                     write_valid,
    input  wire [SLOTS-1:0]         write_slot,    // one-hot
    input  wire [ROW_BITS-1:0]      write_row,
    input  wire [511:0]             write_records,
    output wire [SLOTS*ROWS*512-1:0] rows
);

    // One clock gate a row stands in for the load enable of its 512 flops.
    genvar s;
    genvar r;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
            for (r = 0; r < ROWS; r = r + 1) begin : g_row
                localparam [ROW_BITS-1:0] ROW = r;

                wire          row_clk;
                reg  [511:0]  records_q;

                rbp_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write_valid & write_slot[s] & (write_row == ROW)),
                    .test_enable (test_mode),
                    .gated_clk   (row_clk)
                );

                always @(posedge row_clk)
                    records_q <= write_records;

                assign rows[(s*ROWS+r)*512 +: 512] = records_q;
            end
        end
    endgenerate

endmodule
