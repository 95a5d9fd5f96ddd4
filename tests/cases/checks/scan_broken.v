module scan_block (clock,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clock;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0_qn;
 wire a1_qn;
 wire a2_qn;
 wire b0_qn;
 wire b1_qn;
 wire b2_qn;

 SDFHx1_ASAP7_75t_R a0 (.CLK(clock), .D(a2_qn), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
 SDFHx1_ASAP7_75t_R a1 (.CLK(clock), .D(a0_qn), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
 SDFHx1_ASAP7_75t_R a2 (.CLK(clock), .D(a1_qn), .SE(scan_en), .SI(a1_qn), .QN(a2_qn));
 BUFx2_ASAP7_75t_R out0 (.A(a2_qn), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R b0 (.CLK(clock), .D(b2_qn), .SE(scan_en), .SI(scan_in[1]), .QN(b0_qn));
 SDFHx1_ASAP7_75t_R b1 (.CLK(clock), .D(b0_qn), .SE(scan_en), .SI(b0_qn), .QN(b1_qn));
 // The fault: b2 shifts from b0 and skips b1, so chain 1 is one flop short.
 SDFHx1_ASAP7_75t_R b2 (.CLK(clock), .D(b1_qn), .SE(scan_en), .SI(b0_qn), .QN(b2_qn));
 BUFx2_ASAP7_75t_R out1 (.A(b2_qn), .Y(scan_out[1]));
endmodule
