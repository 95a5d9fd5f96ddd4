// One tile-buffer macro: the 256x128 single-port SRAM, two record slots a word.
module rbp_sram_256x128 (
    input  wire         clk,
    input  wire         enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    fakeram_256x128 u_macro (
        .clk     (clk),
        .rd_out  (read_data),
        .we_in   (write_enable),
        .ce_in   (enable),
        .addr_in (address),
        .wd_in   (write_data)
    );

endmodule
