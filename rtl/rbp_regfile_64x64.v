// One degree-count bank: the 64x64 two-port register file and its byte-lane write.
module rbp_regfile_64x64 (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [7:0]  write_count,     // count byte for the selected lane
    input  wire [7:0]  write_lane,      // one-hot lane select
    input  wire        write_full       // write every lane, zero outside the selected one
);

    // LANE DATA AND MASK
    // The count byte is ANDed with each lane select here, beside the macro,
    // so that the channel from the counter logic stays narrow.
    wire [63:0] lane_data;
    wire [63:0] lane_mask;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            assign lane_data[8*lane+7:8*lane] = write_count & {8{write_lane[lane]}};
            assign lane_mask[8*lane+7:8*lane] = {8{write_lane[lane] | write_full}};
        end
    endgenerate

    // MACRO
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .rdata_out (read_data),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (lane_data),
        .wmask_in  (lane_mask)
    );

endmodule
