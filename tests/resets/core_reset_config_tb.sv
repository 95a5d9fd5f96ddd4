`timescale 1ns/1ps

module core_reset_config_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_START = 0.613;
  localparam int  RESET_CYCLES = 16;
  localparam int  TILE_BEATS = 4;
  localparam int  SLOTS = 8;
  localparam int  WINDOW_BEATS = 2;              // SORT_WINDOW 16
  localparam int  TILE_SIZE_RESET = 2048;
  localparam int  DISABLED_CYCLES = 200;
  localparam int  SNAPSHOT_AGE_HCLK = 16;
  localparam int  READY_LIMIT_HCLK = 40;         // 24 for the configuration, the rest for polling
  localparam int  OUTPUT_LIMIT_CYCLES = 2000;

  // The configuration write must end after the register side has seen the
  // core stop running (one core edge and two hclk edges), or the crossing
  // sends the new word before the reset and the check loses its point.
  localparam real WRITE_AFTER_FALL = 6.5;

  localparam bit [11:0] CONTROL = 12'h000;
  localparam bit [11:0] OFFSET_MASK = 12'h008;
  localparam bit [11:0] STATUS = 12'h00C;
  localparam bit [11:0] DROP_COUNT = 12'h010;
  localparam bit [11:0] TILE_COUNT = 12'h020;
  localparam bit [11:0] LAST_PLAN = 12'h024;

  localparam bit [31:0] STATUS_READY = 32'h4;
  localparam bit [31:0] MASK_RESET = 32'h07FF_FFFF;
  localparam bit [31:0] MASK_SECOND = 32'h07FF_FFFE;
  localparam bit [31:0] MASK_IN_RESET = 32'h0000_0001;

  // PORTS
  logic         core_clk = 0;
  logic         core_rst_n = 1;
  logic [511:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 0;
  logic [511:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1;
  logic         m_axis_tlast;
  logic [166:0] m_axis_tuser;
  logic         hclk = 0;
  logic         hresetn = 0;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string     test_name = "mask";
  int        seed = 1;
  real       core_period = 0.7407;
  real       limit_ns = 20000;
  bit        two_transfers = 0;
  bit        enable_case = 0;
  int        errors = 0;

  bit [511:0] tile[TILE_BEATS];
  int         beats_taken = 0;
  bit         enable_written = 0;
  longint     core_cycle = 0;
  longint     release_cycle = 0;
  longint     first_take_cycle = -1;
  realtime    release_time = 0;
  realtime    fall_time = 0;

  bit [511:0] out_data[$];
  bit [166:0] out_user[$];
  bit         out_last[$];

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL t=%0.3f ns test=%s seed=%0d: %s", $realtime, test_name, seed, text);
  endfunction

  // CLOCKS
  // Each core edge is placed from the start of time, so that rounding to
  // the 1 ps precision does not add up over the run.
  initial begin : core_clock
    longint edges;
    edges = 0;
    forever begin
      edges++;
      #(edges * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : register_clock
    #(HCLK_START);
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // AHB-LITE MASTER
  // One transfer at a time. Read data is taken in the middle of the data phase.
  task automatic ahb_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    @(negedge hclk);
    ahb_hsel <= 1;
    ahb_haddr <= addr;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    @(negedge hclk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    ahb_hwdata <= write ? wdata : 32'h0;
    rdata = ahb_hrdata;
    @(posedge hclk);
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    ahb_transfer(1, addr, data, unused);
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data);
    ahb_transfer(0, addr, 32'h0, data);
  endtask

  task automatic expect_register(bit [11:0] addr, bit [31:0] expected, string name);
    bit [31:0] value;
    ahb_read(addr, value);
    if (value != expected) fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic wait_ready(string when);
    bit [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      ahb_read(STATUS, status);
      if (status == STATUS_READY) return;
      if (status[1]) fail($sformatf("STATUS reads %08h %s, CFG_ERROR set", status, when));
      if ($realtime - start > READY_LIMIT_HCLK * HCLK_PERIOD) begin
        fail($sformatf("STATUS still reads %08h %0d hclk cycles %s", status, READY_LIMIT_HCLK, when));
        return;
      end
    end
  endtask

  // TILE
  // Offsets 1 to 26 and one record per slot and beat for each OUT_INDEX
  // group, so every degree is 1 and a kept tile leaves in input order.
  function automatic bit [63:0] make_record(int offset, int in_index, int out_index);
    return {1'b1, 5'(offset), 29'(in_index), 29'(out_index)};
  endfunction

  function automatic void build_tile();
    for (int beat = 0; beat < TILE_BEATS; beat++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        int number;
        number = beat * SLOTS + slot;
        tile[beat][64*slot +: 64] = make_record(1 + (number + seed) % 26, (seed << 8) | number,
                                                ((seed % 65536) << 12) | (beat << 3) | slot);
      end
  endfunction

  function automatic bit [166:0] first_user(int work);
    int tiles;
    int quota;
    tiles = (work + TILE_SIZE_RESET - 1) / TILE_SIZE_RESET;
    if (tiles == 0) tiles = 1;
    quota = (work + tiles - 1) / tiles;
    return {135'd0, 12'(work), 12'(quota), 6'(tiles), 2'b11};
  endfunction

  function automatic bit [31:0] plan_word(int work);
    bit [166:0] user;
    user = first_user(work);
    return {2'b00, user[31:2]};
  endfunction

  // STREAM PORTS
  always @(posedge core_clk) begin
    core_cycle++;

    if (!core_rst_n && s_axis_tready) fail("s_axis_tready high while core_rst_n is low");

    if (s_axis_tvalid && s_axis_tready) begin
      if (enable_case && !enable_written)
        fail($sformatf("beat %0d taken %0d core cycles after the release while ENABLE is 0",
                       beats_taken, core_cycle - release_cycle));
      if (first_take_cycle < 0) first_take_cycle = core_cycle;
      beats_taken++;
      if (beats_taken < TILE_BEATS) begin
        s_axis_tdata <= tile[beats_taken];
        s_axis_tlast <= (beats_taken == TILE_BEATS - 1);
      end else begin
        s_axis_tvalid <= 0;
        s_axis_tlast <= 0;
        s_axis_tdata <= '0;
      end
    end

    // Outputs count only outside the core reset, since its first edge may
    // still show the power-up state.
    if (m_axis_tvalid && m_axis_tready && core_rst_n) begin
      out_data.push_back(m_axis_tdata);
      out_user.push_back(m_axis_tuser);
      out_last.push_back(m_axis_tlast);
    end
  end

  // CORE RESET WITH A WRITE INSIDE
  // The reset lasts 16.5 core periods and is placed so that its release falls
  // at the given fraction of an hclk period after an hclk rise.
  task automatic core_reset_with_write(bit [11:0] addr, bit [31:0] data, real phase);
    realtime anchor;
    realtime target;
    real length;

    length = (RESET_CYCLES + 0.5) * core_period;
    @(posedge hclk);
    anchor = $realtime;
    target = anchor + phase * HCLK_PERIOD;
    while (target - length < $realtime + 2.0) target += HCLK_PERIOD;
    #(target - length - $realtime);
    core_rst_n = 0;
    fall_time = $realtime;

    fork
      begin
        #(length);
        core_rst_n = 1;
        release_time = $realtime;
        release_cycle = core_cycle;
        s_axis_tdata = tile[0];
        s_axis_tlast = 0;
        s_axis_tvalid = 1;
      end
      begin
        do @(posedge hclk); while ($realtime + 2 * HCLK_PERIOD < fall_time + WRITE_AFTER_FALL);
        ahb_write(addr, data);
        if (core_rst_n) fail($sformatf("write of %03h ended after the core reset", addr));
        $display("core reset from %0.3f ns, write of %03h ends %0.3f ns into it", fall_time, addr,
                 $realtime - fall_time);
      end
    join
    $display("release at %0.3f ns, %0.3f ns after an hclk rise", release_time,
             release_time - anchor - HCLK_PERIOD * $floor((release_time - anchor) / HCLK_PERIOD));
  endtask

  // OUTPUT CHECKS
  task automatic wait_tile_out();
    int cycles;
    cycles = 0;
    while (out_data.size() < TILE_BEATS && cycles < OUTPUT_LIMIT_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    if (out_data.size() < TILE_BEATS)
      fail($sformatf("%0d of %0d beats taken and %0d left after %0d core cycles",
                     beats_taken, TILE_BEATS, out_data.size(), OUTPUT_LIMIT_CYCLES));
  endtask

  task automatic check_tile_out(bit kept);
    int work;
    work = kept ? TILE_BEATS * SLOTS : 0;
    for (int beat = 0; beat < out_data.size(); beat++) begin
      bit [511:0] expected_data;
      bit [166:0] expected_user;
      expected_data = kept ? tile[beat] : '0;
      if (beat == 0) expected_user = first_user(work);
      else expected_user = (beat % WINDOW_BEATS == 0) ? 167'b10 : '0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (out_data[beat][64*slot +: 64] != expected_data[64*slot +: 64]) begin
          fail($sformatf("output beat %0d slot %0d carries %016h, expected %016h", beat, slot,
                         out_data[beat][64*slot +: 64], expected_data[64*slot +: 64]));
          break;
        end
      if (out_user[beat] != expected_user)
        fail($sformatf("output beat %0d m_axis_tuser[31:0] %08h (upper bits %0s), expected %08h",
                       beat, out_user[beat][31:0], out_user[beat][166:32] == 0 ? "zero" : "nonzero",
                       expected_user[31:0]));
      if (out_last[beat] != (beat == TILE_BEATS - 1))
        fail($sformatf("output beat %0d m_axis_tlast %0d", beat, out_last[beat]));
    end
    if (out_data.size() > TILE_BEATS) fail($sformatf("%0d output beats for a tile of %0d", out_data.size(), TILE_BEATS));
  endtask

  task automatic check_registers_after(bit kept, bit [31:0] mask);
    int work;
    work = kept ? TILE_BEATS * SLOTS : 0;
    wait_ready("after the tile");
    repeat (SNAPSHOT_AGE_HCLK + 4) @(posedge hclk);
    expect_register(DROP_COUNT, kept ? 0 : TILE_BEATS * SLOTS, "DROP_COUNT");
    expect_register(TILE_COUNT, 1, "TILE_COUNT");
    expect_register(LAST_PLAN, plan_word(work), "LAST_PLAN");
    expect_register(OFFSET_MASK, mask, "OFFSET_MASK");
    expect_register(CONTROL, 1, "CONTROL");
    expect_register(STATUS, STATUS_READY, "STATUS");
  endtask

  // MAIN
  initial begin : main
    real phase;
    bit [31:0] mask_before;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    case (test_name)
      "mask": ;
      "mask_even": two_transfers = 1;
      "enable": enable_case = 1;
      "enable_even": begin enable_case = 1; two_transfers = 1; end
      default: begin
        fail({"unknown test ", test_name});
        $fatal(1, "BENCH FAIL: unknown test");
      end
    endcase
    phase = 0.1 + 0.8 * ((seed * 382) % 1000) / 1000.0;
    $display("core_reset_config_tb: test %s seed %0d core period %0.4f ns release phase %0.3f",
             test_name, seed, core_period, phase);

    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: no end after %0.0f ns", limit_ns));
        $fatal(1, "BENCH FAIL: watchdog");
      end
    join_none

    build_tile();

    // POWER-UP
    #(0.05);
    core_rst_n = 0;
    repeat (24) @(posedge core_clk);
    @(negedge hclk);
    hresetn <= 1;
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1;
    wait_ready("after power-up");
    expect_register(OFFSET_MASK, MASK_RESET, "OFFSET_MASK");

    mask_before = MASK_RESET;
    if (two_transfers) begin
      ahb_write(OFFSET_MASK, MASK_SECOND);
      wait_ready("after the second transfer");
      mask_before = MASK_SECOND;
    end

    // RESET AND TILE
    if (enable_case) begin
      core_reset_with_write(CONTROL, 32'h0, phase);
      repeat (DISABLED_CYCLES) @(posedge core_clk);
      if (beats_taken != 0) fail($sformatf("%0d beats taken in the %0d cycles with ENABLE 0", beats_taken, DISABLED_CYCLES));
      if (s_axis_tready) fail("s_axis_tready high with ENABLE 0 and a new tile waiting");
      wait_ready("with ENABLE 0");
      expect_register(CONTROL, 0, "CONTROL");
      ahb_write(CONTROL, 32'h1);
      enable_written = 1;
    end else begin
      core_reset_with_write(OFFSET_MASK, MASK_IN_RESET, phase);
    end

    wait_tile_out();
    if (first_take_cycle >= 0)
      $display("first beat taken %0d core cycles after the release", first_take_cycle - release_cycle);
    check_tile_out(enable_case);
    check_registers_after(enable_case, enable_case ? mask_before : MASK_IN_RESET);

    if (errors > 0) $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
