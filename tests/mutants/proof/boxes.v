(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule

(* blackbox *)
module fakeram_256x128 (
    input          clk,
    output [127:0] rd_out,
    input          we_in,
    input          ce_in,
    input  [7:0]   addr_in,
    input  [127:0] wd_in
);
endmodule

(* blackbox *)
module fakeregfile_64x64 (
    input         rclk,
    input         wclk,
    output [63:0] rdata_out,
    input         ren_in,
    input  [5:0]  raddr_in,
    input         wen_in,
    input  [5:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in
);
endmodule

module OAI21x1_ASAP7_75t_R (output Y, input A1, input A2, input B);
    assign Y = ~((A1 | A2) & B);
endmodule
