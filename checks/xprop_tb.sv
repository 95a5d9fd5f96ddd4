`timescale 1ns/1ps
module xprop_tb;

  localparam real CORE_HALF = 0.37035;
  localparam real HCLK_HALF = 1.25;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int HCLK_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;
  localparam int TILE_BEATS = 3;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n;
  logic         hresetn;
  logic [511:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  wire          s_axis_tready;
  wire  [511:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire          m_axis_tlast;
  wire  [166:0] m_axis_tuser;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire  [15:0]  scan_out;

  forestay_rbp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // RESETS
  bit core_released = 0;
  bit hclk_released = 0;

  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    core_released = 1;
  end

  initial begin
    hresetn = 1'b0;
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    hclk_released = 1;
  end

  // UNKNOWN OUTPUTS
  // Outputs are sampled at the falling edge, half a cycle after they change.
  int unknown_tready, unknown_tvalid, unknown_hreadyout, unknown_hresp;
  int core_samples, hclk_samples;

  always @(negedge core_clk) if (core_released) begin
    core_samples++;
    if ($isunknown(s_axis_tready)) begin
      if (unknown_tready++ == 0) $display("xprop: s_axis_tready unknown at %0t", $time);
    end
    if ($isunknown(m_axis_tvalid)) begin
      if (unknown_tvalid++ == 0) $display("xprop: m_axis_tvalid unknown at %0t", $time);
    end
  end

  always @(negedge hclk) if (hclk_released) begin
    hclk_samples++;
    if ($isunknown(ahb_hreadyout)) begin
      if (unknown_hreadyout++ == 0) $display("xprop: ahb_hreadyout unknown at %0t", $time);
    end
    if ($isunknown(ahb_hresp)) begin
      if (unknown_hresp++ == 0) $display("xprop: ahb_hresp unknown at %0t", $time);
    end
  end

  // TRAFFIC
  int beats_in, beats_out;

  always @(posedge core_clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) beats_in++;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) beats_out++;
  end

  task automatic ahb_read(input logic [11:0] address);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Valid records whose OUT_INDEX matches their slot and whose OFFSET is in range.
  function automatic logic [511:0] beat(input int number);
    logic [511:0] data;
    for (int slot = 0; slot < 8; slot++) begin
      logic [28:0] out_index = {$urandom, 3'(slot)};
      data[slot * 64 +: 64] = {1'b1, 5'($urandom_range(0, 26)), 29'($urandom), out_index};
    end
    return data;
  endfunction

  initial begin
    wait (core_released && hclk_released);
    repeat (40) @(posedge core_clk);
    ahb_read(12'h00C);

    for (int number = 0; number < TILE_BEATS; number++) begin
      #0.1;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat(number);
      s_axis_tlast = (number == TILE_BEATS - 1);
      do @(posedge core_clk); while (s_axis_tready !== 1'b1);
    end
    #0.1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;

    repeat (RUN_CYCLES) @(posedge core_clk);
    ahb_read(12'h010);
    repeat (8) @(posedge core_clk);

    $display("CHECK xprop_s_axis_tready_unknown %0d 0 %s", unknown_tready, unknown_tready ? "FAIL" : "PASS");
    $display("CHECK xprop_m_axis_tvalid_unknown %0d 0 %s", unknown_tvalid, unknown_tvalid ? "FAIL" : "PASS");
    $display("CHECK xprop_ahb_hreadyout_unknown %0d 0 %s", unknown_hreadyout, unknown_hreadyout ? "FAIL" : "PASS");
    $display("CHECK xprop_ahb_hresp_unknown %0d 0 %s", unknown_hresp, unknown_hresp ? "FAIL" : "PASS");
    $display("CHECK xprop_tile_beats_out %0d %0d %s", beats_out, TILE_BEATS, beats_out == TILE_BEATS ? "PASS" : "FAIL");
    $display("xprop: %0d core and %0d hclk cycles sampled", core_samples, hclk_samples);
    if (unknown_tready || unknown_tvalid || unknown_hreadyout || unknown_hresp || beats_out != TILE_BEATS)
      $error("xprop: FAIL");
    else
      $display("xprop: PASS");
    $finish;
  end

  // A tile that never reaches the output must not hang the run.
  initial begin
    #5000;
    $error("xprop: time-out");
    $finish;
  end

endmodule
