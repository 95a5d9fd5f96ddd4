`timescale 1ns/1ps

module forestay_rbp_tb;

  import rbp_reference_model::*;

  localparam int  SORT_WINDOW = 16;              // the design's default
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.8173;           // keeps the two clocks from lining up
  localparam int  LATENCY_BOUND = 48;
  localparam int  LATENCY_LOOKBACK = 600;        // two full tiles and the window store
  localparam int  CFG_TRANSFER_HCLK = 12;
  localparam int  SNAPSHOT_AGE_HCLK = 16;

  localparam bit [11:0] CONTROL = 12'h000;
  localparam bit [11:0] TILE_SIZE = 12'h004;
  localparam bit [11:0] OFFSET_MASK = 12'h008;
  localparam bit [11:0] STATUS = 12'h00C;
  localparam bit [11:0] DROP_COUNT = 12'h010;
  localparam bit [11:0] OVERLONG_COUNT = 12'h014;
  localparam bit [11:0] IN_STALL_COUNT = 12'h018;
  localparam bit [11:0] OUT_STALL_COUNT = 12'h01C;
  localparam bit [11:0] TILE_COUNT = 12'h020;
  localparam bit [11:0] LAST_PLAN = 12'h024;

  // PORTS
  logic         core_clk = 0;
  logic         core_rst_n = 1;
  logic [511:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 0;
  logic [511:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 0;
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
  string        test_name = "workload";
  int           seed = 1;
  real          core_period = 0.7407;
  int           errors = 0;
  int           error_limit = 10;
  bit           debug = 0;
  real          trace_from = 0;
  real          trace_to = 0;
  bit           monitors_on = 0;
  bit           watchdog_hold = 0;
  rbp_reference model;

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // The sink draws from its own sequence, so that the stream does not depend on
  // the order in which a simulator runs the two drivers.
  bit [63:0] sink_random_state = 64'hD1B5_4A32_D192_ED03;

  function automatic int sink_random(int range);
    sink_random_state ^= sink_random_state << 13;
    sink_random_state ^= sink_random_state >> 7;
    sink_random_state ^= sink_random_state << 17;
    return int'(sink_random_state[47:16] % range);
  endfunction

  // FAILURES
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL t=%0.3f ns test=%s: %s", $realtime, test_name, text);
    if (errors >= error_limit) $fatal(1, "BENCH FAIL: too many errors");
  endfunction

  // CLOCKS
  initial begin : core_clock
    real half;
    longint edges;
    edges = 0;
    forever begin
      edges++;
      half = edges * core_period / 2.0;
      #(half - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : register_clock
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // CONFIGURATION TRACKING
  // The core may hold any of possible_cfgs. The set shrinks to the register
  // values 12 hclk cycles after a write, or after a reset once STATUS says so.
  bit [31:0] mirror_control = 32'h1;
  bit [31:0] mirror_tile_size = 32'h800;
  bit [31:0] mirror_offset_mask = 32'h07FF_FFFF;
  bit        mirror_cfg_error = 0;
  rbp_cfg_t  possible_cfgs[$];
  realtime   settle_time = 0;
  bit        reset_unsettled = 1;
  realtime   status_guard = 0;
  realtime   core_release_time = 0;
  realtime   hreset_release_time = -1000;
  realtime   hreset_fall_time = -1000;
  longint    core_resets = 0;

  function automatic rbp_cfg_t register_cfg();
    rbp_cfg_t cfg;
    cfg.enable = mirror_control[0];
    cfg.tile_size = mirror_tile_size[11:0];
    cfg.offset_mask = mirror_offset_mask[26:0];
    return cfg;
  endfunction

  function automatic void add_possible(rbp_cfg_t cfg);
    foreach (possible_cfgs[i]) if (possible_cfgs[i] == cfg) return;
    possible_cfgs.push_back(cfg);
  endfunction

  function automatic void collapse_cfgs();
    possible_cfgs.delete();
    possible_cfgs.push_back(register_cfg());
    settle_time = 0;
    reset_unsettled = 0;
  endfunction

  function automatic void update_cfgs(realtime now);
    if (settle_time != 0 && now >= settle_time && !reset_unsettled) begin
      possible_cfgs.delete();
      possible_cfgs.push_back(register_cfg());
      settle_time = 0;
    end
  endfunction

  function automatic string cfgs_text();
    string text;
    text = "";
    foreach (possible_cfgs[i]) text = {text, " {", cfg_text(possible_cfgs[i]), "}"};
    return text;
  endfunction

  // SOURCE
  typedef struct {
    bit [511:0] data;
    bit         last;
    bit         tile_start;
  } source_beat_t;

  source_beat_t source_queue[$];
  int           source_gap_percent = 0;
  bit           source_pause = 0;
  bit           source_taken = 0;
  bit           source_restart = 0;
  longint       beats_in = 0;

  always @(negedge core_clk) begin : source_driver
    bit holding;
    holding = s_axis_tvalid && !source_taken && core_rst_n && !source_restart;
    if (source_taken) void'(source_queue.pop_front());
    source_taken = 0;

    // a core reset abandons the tile in progress
    if (source_restart) begin
      while (source_queue.size() > 0 && !source_queue[0].tile_start) void'(source_queue.pop_front());
      source_restart = 0;
    end

    if (holding) begin
      s_axis_tvalid <= 1;
    end else if (source_queue.size() > 0 && !source_pause && !chance(source_gap_percent)) begin
      s_axis_tvalid <= 1;
      s_axis_tdata <= source_queue[0].data;
      s_axis_tlast <= source_queue[0].last;
    end else begin
      s_axis_tvalid <= 0;
      s_axis_tdata <= '0;
      s_axis_tlast <= 0;
    end
  end

  function automatic void push_tile(bit [511:0] beats[$], bit with_last = 1);
    foreach (beats[i]) begin
      source_beat_t beat;
      beat.data = beats[i];
      beat.last = with_last && (i == beats.size() - 1);
      beat.tile_start = (i == 0);
      source_queue.push_back(beat);
    end
  endfunction

  // SINK
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_TOGGLE = 2;
  localparam int SINK_STALLS = 3;
  localparam int SINK_HOLD = 4;

  int sink_mode = SINK_READY;
  int sink_ready_percent = 100;
  int sink_stall_length = 30;
  int sink_stall_per_mille = 2;
  int stall_left = 0;
  int stall_trigger_delay = -1;

  always @(negedge core_clk) begin : sink_driver
    bit ready;
    case (sink_mode)
      SINK_READY: ready = 1;
      SINK_RANDOM: ready = sink_random(100) < sink_ready_percent;
      SINK_TOGGLE: ready = !m_axis_tready;
      SINK_HOLD: ready = 0;
      default: begin
        if (stall_trigger_delay == 0) begin
          stall_left = sink_stall_length;
          stall_trigger_delay = -1;
        end else if (stall_trigger_delay > 0) begin
          stall_trigger_delay--;
        end
        if (stall_left == 0 && sink_random(1000) < sink_stall_per_mille) stall_left = sink_stall_length;
        ready = (stall_left == 0);
        if (stall_left > 0) stall_left--;
      end
    endcase
    m_axis_tready <= ready;
  end

  // CORE-SIDE MONITOR
  longint    core_cycle = 0;
  int        edges_in_reset = 0;
  int        edges_since_release = 1000;
  longint    last_progress_cycle = 0;
  longint    tready_low_cycle = -1000000;
  longint    last_beat_cycle[$];
  longint    in_stall_all = 0;
  longint    in_stall_late = 0;
  longint    out_stall = 0;
  bit        held_valid = 0;
  bit [511:0] held_data;
  bit [166:0] held_user;
  bit        held_last;
  bit [7:0]  window_null_seen = '0;
  int        latency_worst = 0;
  int        latency_measured = 0;
  int        latency_excluded = 0;
  longint    first_out_cycle[$];
  int        first_out_beats[$];
  longint    beats_out = 0;

  typedef struct {
    realtime when;
    longint  in_stall_all;
    longint  in_stall_late;
    longint  out_stall;
    longint  tile_count;
    longint  overlong;
    longint  resets;
  } snapshot_t;

  snapshot_t history[256];
  int        history_next = 0;

  // LAST-BEAT HOLD
  // A tile's last beat waits while the previous tile has more than 24 beats to
  // read. The port sees output beats, so the bound adds the beats that can sit
  // between the tile buffer and m_axis.
  localparam int HOLD_BEATS = 24;
  localparam int READOUT_BEATS = 32;
  localparam int SHORT_TILE = 16;

  int        input_beats = 0;               // beats of the tile at the input
  longint    ended_tiles = 0;
  longint    ended_beats = 0;
  longint    started_tiles = 0;             // tiles whose first output beat was accepted
  longint    sent_beats = 0;
  int        previous_length = 0;
  longint    previous_end_cycle = 0;
  longint    hold_left_worst = 0;
  bit        expect_unconfigured = 0;       // the core can hold no configuration

  always @(negedge core_rst_n) begin : core_reset_start
    input_beats = 0;
    ended_tiles = 0;
    ended_beats = 0;
    started_tiles = 0;
    sent_beats = 0;
    previous_length = 0;
    if (model != null) model.clear();
    last_beat_cycle.delete();
    in_stall_all = 0;
    in_stall_late = 0;
    out_stall = 0;
    held_valid = 0;
    reset_unsettled = 1;
    settle_time = 0;
    source_restart = 1;
    core_resets++;
    add_possible(register_cfg());
  end

  always @(posedge core_rst_n) begin : core_reset_end
    core_release_time = $realtime;
    status_guard = $realtime + 8 * HCLK_PERIOD;
    add_possible(register_cfg());
  end

  always @(posedge core_clk) begin : core_monitor
    bit in_fire;
    bit out_fire;
    core_cycle++;

    if (!core_rst_n) begin
      edges_in_reset++;
      edges_since_release = 0;
    end else begin
      edges_in_reset = 0;
      edges_since_release++;
    end

    // ports in reset
    if (!core_rst_n && s_axis_tready)
      fail("s_axis_tready high while core_rst_n is low");
    if (!core_rst_n && edges_in_reset >= 2 && m_axis_tvalid)
      fail("m_axis_tvalid high after the first core_clk edge of a core reset");
    if (core_rst_n && edges_since_release <= 3 && s_axis_tready && monitors_on)
      fail($sformatf("s_axis_tready high %0d edges after core_rst_n rose, before the synchronizer released the core", edges_since_release));

    if (debug && $realtime >= trace_from && $realtime <= trace_to)
      $display("trace t=%0.3f rst %b s %b%b%b m %b%b%b user %h src %0d", $realtime, core_rst_n, s_axis_tvalid, s_axis_tready,
               s_axis_tlast, m_axis_tvalid, m_axis_tready, m_axis_tlast, m_axis_tuser[1:0], source_queue.size());
    in_fire = core_rst_n && s_axis_tvalid && s_axis_tready;
    out_fire = core_rst_n && m_axis_tvalid && m_axis_tready;

    if (core_rst_n && monitors_on) begin
      // unknown values, seen only by four-state simulators
      if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready))
        fail($sformatf("unknown handshake: m_axis_tvalid %b s_axis_tready %b", m_axis_tvalid, s_axis_tready));
      else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
        fail($sformatf("unknown bits in an output beat: tuser %h", m_axis_tuser));

      // input side
      if (s_axis_tvalid && !s_axis_tready) begin
        in_stall_all++;
        if (edges_since_release >= 4) in_stall_late++;
      end
      if (in_fire) begin
        string text;
        bit tile_end;
        bit overlong;
        source_taken = 1;
        beats_in++;
        last_progress_cycle = core_cycle;
        update_cfgs($realtime);
        text = model.accept_beat(s_axis_tdata, s_axis_tlast, possible_cfgs, tile_end, overlong);
        if (text != "") fail(text);
        if (tile_end) last_beat_cycle.push_back(core_cycle);
        if (debug && model.pending.size() == 1) $display("debug t=%0.3f tile %0d starts, core may hold%s", $realtime, model.tiles_in, cfgs_text());
      end

      // output handshake rules
      if (held_valid) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the beat was accepted");
        else if (m_axis_tdata != held_data || m_axis_tuser != held_user || m_axis_tlast != held_last)
          fail("m_axis beat changed before it was accepted");
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_user = m_axis_tuser;
      held_last = m_axis_tlast;
      if (m_axis_tvalid && !m_axis_tready) out_stall++;

      if (out_fire) begin
        int front_beats;
        string text;
        beats_out++;
        last_progress_cycle = core_cycle;
        if (debug && $realtime >= trace_from && $realtime <= trace_to)
          $display("trace out t=%0.3f user %h last %b data %h", $realtime, m_axis_tuser[1:0], m_axis_tlast, m_axis_tdata);
        front_beats = (model.expected.size() > 0) ? model.expected[0].beats : 0;
        check_output_beat(m_axis_tdata, m_axis_tuser);
        if (sink_mode == SINK_STALLS && stall_left == 0 && stall_trigger_delay < 0) begin
          if (m_axis_tlast) stall_trigger_delay = sink_random(7);
          else if (m_axis_tuser[0] && sink_random(2) == 0) stall_trigger_delay = 2 + sink_random(19);
        end

        if (m_axis_tuser[0]) begin
          longint start;
          int latency;
          if (last_beat_cycle.size() == 0) begin
            fail("first output beat of a tile whose last input beat was never accepted");
          end else begin
            start = last_beat_cycle.pop_front();
            latency = int'(core_cycle - start);
            if (tready_low_cycle < start - LATENCY_LOOKBACK) begin
              latency_measured++;
              if (latency > latency_worst) latency_worst = latency;
              if (latency > LATENCY_BOUND)
                fail($sformatf("tile %0d of %0d beats: latency %0d cycles, bound %0d",
                               model.tiles_in - model.expected.size(), front_beats, latency, LATENCY_BOUND));
            end else begin
              latency_excluded++;
            end
          end
          first_out_cycle.push_back(core_cycle);
          first_out_beats.push_back(front_beats);
        end

        text = model.check_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
        if (text != "") fail(text);
      end
      if (!m_axis_tready) tready_low_cycle = core_cycle;
      check_last_beat_hold(in_fire, out_fire);
    end else begin
      held_valid = 0;
    end
    if (expect_unconfigured && s_axis_tready)
      fail("s_axis_tready high after a core reset, while hresetn kept the configuration from the core");

    history[history_next].when = $realtime;
    history[history_next].in_stall_all = in_stall_all;
    history[history_next].in_stall_late = in_stall_late;
    history[history_next].out_stall = out_stall;
    history[history_next].tile_count = model.tile_count;
    history[history_next].overlong = model.overlong_count;
    history[history_next].resets = core_resets;
    history_next = (history_next + 1) % 256;
  end

  // A held last beat must be taken once the previous tile's first beat is out,
  // unless that tile is long or the east side stalled since it ended.
  function automatic void check_last_beat_hold(bit in_fire, bit out_fire);
    bit ending;
    longint left;
    ending = s_axis_tlast || input_beats == TILE_BEATS - 1;
    if (out_fire) begin
      sent_beats++;
      if (m_axis_tuser[0]) started_tiles++;
    end

    if (s_axis_tvalid && ending) begin
      left = ended_beats - sent_beats;
      if (in_fire && left > hold_left_worst) hold_left_worst = left;
      if (in_fire && left > HOLD_BEATS + READOUT_BEATS)
        fail($sformatf("beat ending a tile accepted while the previous tile had %0d beats left to send, bound %0d",
                       left, HOLD_BEATS + READOUT_BEATS));
      if (!s_axis_tready && ended_tiles > 0 && started_tiles == ended_tiles && previous_length <= SHORT_TILE
          && tready_low_cycle < previous_end_cycle && edges_since_release > 64
          && possible_cfgs.size() == 1 && possible_cfgs[0].enable)
        fail($sformatf("beat ending a tile held after the first output beat of the previous tile (%0d beats) was accepted",
                       previous_length));
    end

    if (in_fire) begin
      input_beats++;
      if (ending) begin
        ended_tiles++;
        ended_beats += input_beats;
        previous_length = input_beats;
        previous_end_cycle = core_cycle;
        input_beats = 0;
      end
    end
  endfunction

  // Slot b carries a bank-b record or zeros, and nulls only trail within a window.
  function automatic void check_output_beat(bit [511:0] data, bit [166:0] user);
    if (user[0] && !user[1]) fail("TILE_FIRST without WINDOW_FIRST");
    if (user[1]) window_null_seen = '0;
    for (int s = 0; s < SLOTS; s++) begin
      bit [63:0] record;
      record = data[64*s +: 64];
      if (record[63]) begin
        if (record[2:0] != s[2:0])
          fail($sformatf("slot %0d carries a record of bank %0d (%016h)", s, record[2:0], record));
        if (window_null_seen[s])
          fail($sformatf("slot %0d carries a record after a null in the same window (%016h)", s, record));
      end else begin
        if (record != 0) fail($sformatf("slot %0d null record is not zero (%016h)", s, record));
        window_null_seen[s] = 1;
      end
    end
  endfunction

  // WATCHDOG
  longint watchdog_cycles = 4000;

  always @(posedge core_clk) begin : progress_watchdog
    if (source_queue.size() == 0 && model != null && model.idle()) last_progress_cycle = core_cycle;
    if (monitors_on && !watchdog_hold && core_rst_n && (source_queue.size() > 0 || !model.idle())
        && core_cycle - last_progress_cycle > watchdog_cycles && !(sink_mode == SINK_HOLD)) begin
      fail($sformatf("no beat moved for %0d cycles (source %0d beats, %0d tiles expected, s_axis valid %b ready %b, m_axis valid %b ready %b)",
                     watchdog_cycles, source_queue.size(), model.expected.size(),
                     s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready));
      last_progress_cycle = core_cycle;
    end
  end

  // AHB MASTER
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit        sel;
    bit [1:0]  trans;
    bit        ready;
    bit        check;
    bit [31:0] rdata;
    bit        taken;
    realtime   address_time;
    realtime   data_time;
  } ahb_op_t;

  bit ahb_busy = 0;
  bit hreset_seen = 0;

  function automatic ahb_op_t ahb_op(bit write, bit [11:0] addr, bit [31:0] wdata = 0);
    ahb_op_t op;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.size = 3'd2;
    op.sel = 1;
    op.trans = 2'b10;
    op.ready = 1;
    op.check = 1;
    op.rdata = 0;
    op.taken = 0;
    return op;
  endfunction

  always @(posedge hclk) begin : register_reset
    if (!hresetn) begin
      mirror_control = 32'h1;
      mirror_tile_size = 32'h800;
      mirror_offset_mask = 32'h07FF_FFFF;
      mirror_cfg_error = 0;
      if (!hreset_seen) begin
        reset_unsettled = 1;
        settle_time = 0;
        hreset_fall_time = $realtime;
      end
      hreset_seen = 1;
    end else if (hreset_seen) begin
      hreset_seen = 0;
      hreset_release_time = $realtime;
      status_guard = $realtime + CFG_TRANSFER_HCLK * HCLK_PERIOD;
      add_possible(RESET_CFG);
    end
  end

  always @(posedge hclk) begin : ahb_response
    if (monitors_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
  end

  function automatic void apply_write(bit [11:0] addr, bit [31:0] data, realtime when);
    rbp_cfg_t previous;
    previous = register_cfg();
    case (addr[11:2])
      CONTROL[11:2]: mirror_control = data & 32'h1;
      TILE_SIZE[11:2]: if (legal_tile_size(data)) mirror_tile_size = data; else mirror_cfg_error = 1;
      OFFSET_MASK[11:2]: mirror_offset_mask = data & 32'h07FF_FFFF;
      STATUS[11:2]: if (data[1]) mirror_cfg_error = 0;
      default: ;
    endcase
    if (register_cfg() != previous) begin
      add_possible(register_cfg());
      if (!reset_unsettled) settle_time = when + CFG_TRANSFER_HCLK * HCLK_PERIOD;
    end
  endfunction

  // Counter snapshots come from one core edge at most 16 hclk cycles old.
  function automatic void check_snapshot(bit [11:0] addr, bit [31:0] value, realtime when);
    longint low;
    longint high;
    bit found;
    bit reset_inside;
    realtime oldest;
    low = 64'h7FFF_FFFF_FFFF_FFFF;
    high = 0;
    found = 0;
    reset_inside = 0;
    oldest = when - SNAPSHOT_AGE_HCLK * HCLK_PERIOD - core_period;
    if (when < hreset_release_time + SNAPSHOT_AGE_HCLK * HCLK_PERIOD && value == 0) return;
    if (core_release_time > oldest - 8 * HCLK_PERIOD || !core_rst_n) return;
    for (int i = 0; i < 256; i++) begin
      snapshot_t entry;
      longint low_value;
      longint high_value;
      entry = history[i];
      if (entry.when < oldest || entry.when > when) continue;
      case (addr)
        IN_STALL_COUNT: begin low_value = entry.in_stall_late; high_value = entry.in_stall_all; end
        OUT_STALL_COUNT: begin low_value = entry.out_stall; high_value = entry.out_stall; end
        TILE_COUNT: begin low_value = entry.tile_count; high_value = entry.tile_count; end
        default: begin low_value = entry.overlong; high_value = entry.overlong; end
      endcase
      found = 1;
      if (low_value < low) low = low_value;
      if (high_value > high) high = high_value;
    end
    if (!found) return;
    if (value < low[31:0] || value > high[31:0])
      fail($sformatf("register %03h reads %0d, the core held %0d to %0d in the last %0d hclk cycles",
                     addr, value, low, high, SNAPSHOT_AGE_HCLK));
  endfunction

  function automatic void check_read(ahb_op_t op);
    bit [31:0] expected;
    if (!op.taken) begin
      if (op.rdata != 0) fail($sformatf("read of %03h during hresetn returned %08h, expected 0", op.addr, op.rdata));
      return;
    end
    if (!op.check) return;
    case (op.addr)
      CONTROL: expected = mirror_control;
      TILE_SIZE: expected = mirror_tile_size;
      OFFSET_MASK: expected = mirror_offset_mask;
      STATUS: begin
        if (op.rdata[1] != mirror_cfg_error || op.rdata[31:3] != 0)
          fail($sformatf("STATUS reads %08h, CFG_ERROR should be %0d and bits 31:3 zero", op.rdata, mirror_cfg_error));
        return;
      end
      IN_STALL_COUNT, OUT_STALL_COUNT, TILE_COUNT, OVERLONG_COUNT: begin
        check_snapshot(op.addr, op.rdata, op.data_time);
        return;
      end
      DROP_COUNT, LAST_PLAN: return;
      default: expected = 0;
    endcase
    if (op.rdata != expected)
      fail($sformatf("register %03h reads %08h, expected %08h", op.addr, op.rdata, expected));
  endfunction

  // Transfers go back to back, each data phase under the next address phase.
  // With aligned set, the first address phase is driven at once, for the edge that follows.
  task automatic ahb_run(ref ahb_op_t ops[$], input bit aligned = 0);
    while (ahb_busy) @(negedge hclk);
    ahb_busy = 1;
    for (int i = 0; i <= ops.size(); i++) begin
      if (i > 0 || !aligned) @(negedge hclk);
      if (i > 0) ahb_hwdata <= ops[i - 1].write ? ops[i - 1].wdata : 32'h0;
      if (i < ops.size()) begin
        ahb_hsel <= ops[i].sel;
        ahb_haddr <= ops[i].addr;
        ahb_htrans <= ops[i].trans;
        ahb_hwrite <= ops[i].write;
        ahb_hsize <= ops[i].size;
        ahb_hready <= ops[i].ready;
      end else begin
        ahb_hsel <= 0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 0;
        ahb_hready <= 1;
      end
      @(posedge hclk);
      if (i > 0) begin
        if (!ops[i - 1].write && $isunknown(ahb_hrdata) && monitors_on)
          fail($sformatf("read of %03h returns unknown bits %h", ops[i - 1].addr, ahb_hrdata));
        ops[i - 1].rdata = ahb_hrdata;
        ops[i - 1].data_time = $realtime;
        if (ops[i - 1].taken && ops[i - 1].write && hresetn)
          apply_write(ops[i - 1].addr, ops[i - 1].wdata, $realtime);
        if (!ops[i - 1].write && ops[i - 1].sel && ops[i - 1].trans[1] && ops[i - 1].ready)
          check_read(ops[i - 1]);
      end
      if (i < ops.size()) begin
        ops[i].address_time = $realtime;
        ops[i].taken = hresetn && ops[i].sel && ops[i].ready && ops[i].trans[1];
      end
    end
    ahb_busy = 0;
  endtask

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data);
    ahb_op_t ops[$];
    ops.push_back(ahb_op(1, addr, data));
    ahb_run(ops);
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data);
    ahb_op_t ops[$];
    ops.push_back(ahb_op(0, addr));
    ahb_run(ops);
    data = ops[0].rdata;
  endtask

  task automatic ahb_read_unchecked(bit [11:0] addr, output bit [31:0] data, output realtime address_time);
    ahb_op_t ops[$];
    ops.push_back(ahb_op(0, addr));
    ops[0].check = 0;
    ahb_run(ops);
    data = ops[0].rdata;
    address_time = ops[0].address_time;
  endtask

  // Polls STATUS until the core holds the register values.
  task automatic wait_config_settled(int limit_hclk = 400);
    bit [31:0] status;
    realtime address_time;
    int polls;
    polls = 0;
    forever begin
      ahb_read_unchecked(STATUS, status, address_time);
      if (status[1] != mirror_cfg_error && hresetn)
        fail($sformatf("STATUS reads %08h, CFG_ERROR should be %0d", status, mirror_cfg_error));
      if (address_time >= status_guard && status[2] && !status[0] && hresetn) begin
        collapse_cfgs();
        return;
      end
      polls++;
      if (polls * 3 > limit_hclk) begin
        fail($sformatf("configuration not settled after %0d hclk cycles (STATUS %08h)", limit_hclk, status));
        collapse_cfgs();
        return;
      end
      repeat (1) @(posedge hclk);
    end
  endtask

  task automatic write_config(bit [11:0] addr, bit [31:0] data);
    ahb_write(addr, data);
  endtask

  // RESETS
  // The core reset falls and rises between clock edges, as an asynchronous reset may.
  task automatic core_reset_pulse(int edges);
    @(posedge core_clk);
    #(core_period * 0.31);
    core_rst_n = 0;
    repeat (edges) @(posedge core_clk);
    #(core_period * 0.43);
    core_rst_n = 1;
  endtask

  task automatic ahb_reset_pulse(int cycles);
    @(negedge hclk);
    hresetn <= 0;
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn <= 1;
  endtask

  task automatic both_reset_pulse(int core_edges, int hclk_cycles);
    fork
      core_reset_pulse(core_edges);
      ahb_reset_pulse(hclk_cycles);
    join
  endtask

  // STIMULUS
  // Each draw is a statement of its own, because simulators order function arguments differently.
  function automatic bit [63:0] random_record(int slot, int group_span);
    int group;
    int upper;
    int offset;
    int in_index;
    group = random_range(0, group_span - 1);
    upper = random_range(0, 131071);
    offset = random_range(0, 26);
    in_index = int'(random_word() & 32'h1FFF_FFFF);
    return make_record(1, offset, in_index, (upper << 12) | (group << 3) | slot);
  endfunction

  function automatic bit [511:0] random_beat(int valid_percent, int group_span);
    bit [511:0] beat;
    for (int s = 0; s < SLOTS; s++) begin
      if (chance(valid_percent)) begin
        beat[64*s +: 64] = random_record(s, group_span);
      end else if (random_word() % 4 == 0) begin
        beat[64*s +: 64] = '0;
      end else begin
        bit [31:0] high;
        bit [31:0] low;
        high = random_word();
        low = random_word();
        beat[64*s +: 64] = {1'b0, high[30:0], low};
      end
    end
    return beat;
  endfunction

  function automatic void random_tile(ref bit [511:0] beats[$], int length, int valid_percent, int group_span);
    beats.delete();
    for (int i = 0; i < length; i++) beats.push_back(random_beat(valid_percent, group_span));
  endfunction

  function automatic void push_random_tile(int length, int valid_percent = 90, int group_span = 64, bit with_last = 1);
    bit [511:0] beats[$];
    random_tile(beats, length, valid_percent, group_span);
    push_tile(beats, with_last);
  endfunction

  // Every slot valid, offsets spread over all 27 so that the mask shows in the output.
  function automatic void push_probe_tile(int length);
    bit [511:0] beats[$];
    for (int r = 0; r < length; r++) begin
      bit [511:0] beat;
      for (int s = 0; s < SLOTS; s++)
        beat[64*s +: 64] = make_record(1, (r * SLOTS + s) % OFFSETS, r * SLOTS + s, (random_range(0, 7) << 3) | s);
      beats.push_back(beat);
    end
    push_tile(beats);
  endfunction

  function automatic int short_length();
    case (random_range(0, 5))
      0: return 1;
      1: return random_range(2, 8);
      2: return random_range(9, 64);
      3: return random_range(65, 255);
      default: return 256;
    endcase
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_source_empty(int limit = 200000);
    int cycles;
    cycles = 0;
    while (source_queue.size() > 0 || s_axis_tvalid) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail("source never drained");
        return;
      end
    end
  endtask

  task automatic wait_drain(int limit = 200000);
    int cycles;
    wait_source_empty(limit);
    cycles = 0;
    while (!model.idle() || m_axis_tvalid) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("output never drained (%0d tiles expected, %0d beats of a partial tile)",
                       model.expected.size(), model.pending.size()));
        return;
      end
    end
  endtask

  // Compares every counter with the bench when nothing moves.
  task automatic check_counters_quiet();
    bit [31:0] value;
    realtime address_time;
    wait_drain();
    wait_hclk(SNAPSHOT_AGE_HCLK + 4);
    ahb_read_unchecked(DROP_COUNT, value, address_time);
    if (value != model.drop_count[31:0]) fail($sformatf("DROP_COUNT reads %0d, expected %0d", value, model.drop_count));
    ahb_read_unchecked(OVERLONG_COUNT, value, address_time);
    if (value != model.overlong_count[31:0]) fail($sformatf("OVERLONG_COUNT reads %0d, expected %0d", value, model.overlong_count));
    ahb_read_unchecked(IN_STALL_COUNT, value, address_time);
    if (value != in_stall_late[31:0])
      fail($sformatf("IN_STALL_COUNT reads %0d, expected %0d, the stall cycles from the synchronizer's release on (%0d with the three edges before it)",
                     value, in_stall_late, in_stall_all));
    ahb_read_unchecked(OUT_STALL_COUNT, value, address_time);
    if (value != out_stall[31:0]) fail($sformatf("OUT_STALL_COUNT reads %0d, expected %0d", value, out_stall));
    ahb_read_unchecked(TILE_COUNT, value, address_time);
    if (value != model.tile_count[31:0]) fail($sformatf("TILE_COUNT reads %0d, expected %0d", value, model.tile_count));
    ahb_read_unchecked(LAST_PLAN, value, address_time);
    if (value != model.last_plan) fail($sformatf("LAST_PLAN reads %08h, expected %08h", value, model.last_plan));
  endtask

  task automatic check_config_registers();
    bit [31:0] value;
    ahb_read(CONTROL, value);
    ahb_read(TILE_SIZE, value);
    ahb_read(OFFSET_MASK, value);
    ahb_read(STATUS, value);
  endtask

  // Reads counters while traffic runs, each against the bench's history.
  bit background_reads = 0;

  task automatic counter_reader();
    bit [11:0] order[4] = '{OVERLONG_COUNT, IN_STALL_COUNT, OUT_STALL_COUNT, TILE_COUNT};
    int k;
    bit [31:0] value;
    k = 0;
    while (background_reads) begin
      ahb_read(order[k % 4], value);
      k++;
      wait_hclk(random_range(0, 5));
    end
  endtask

  // INITIAL RESET
  // core_rst_n starts high and falls at once, so that asynchronously reset flops
  // see an edge from whatever state they start in.
  task automatic initial_reset();
    #(0.05);
    core_rst_n = 0;
    hresetn = 0;
    wait_cycles(24);
    @(negedge hclk);
    hresetn <= 1;
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1;
    monitors_on = 1;
    possible_cfgs.delete();
    possible_cfgs.push_back(RESET_CFG);
    wait_config_settled();
  endtask

  // THROUGHPUT FIGURES
  function automatic void report_figures(int skip);
    int worst;
    int count;
    worst = 0;
    count = 0;
    for (int i = skip + 1; i < first_out_cycle.size(); i++) begin
      int interval;
      if (first_out_beats[i] != TILE_BEATS || first_out_beats[i - 1] != TILE_BEATS) continue;
      interval = int'(first_out_cycle[i] - first_out_cycle[i - 1]);
      if (interval != TILE_BEATS)
        fail($sformatf("full tiles %0d and %0d start %0d cycles apart, expected %0d", i - 1, i, interval, TILE_BEATS));
      if (interval > worst) worst = interval;
      count++;
    end
    if (count == 0) fail("no pair of full tiles in steady state");
    $display("steady state over %0d tile pairs", count);
    $display("FIGURE cycles_per_tile %0d", worst);
    $display("FIGURE latency_cycles %0d", latency_worst);
  endfunction

  // WORKLOAD
  task automatic test_workload();
    write_config(TILE_SIZE, 256);
    wait_config_settled();
    sink_mode = SINK_READY;
    source_gap_percent = 0;
    for (int t = 0; t < 20; t++) push_random_tile(TILE_BEATS, 94, 48);
    wait_drain();
    report_figures(2);
    if (in_stall_all != 0) fail($sformatf("s_axis_tready was low in %0d cycles with a beat waiting", in_stall_all));
    if (latency_excluded != 0) fail("tiles excluded from the latency check with m_axis_tready held high");
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    write_config(TILE_SIZE, 512);
    wait_config_settled();
    background_reads = 1;
    fork
      counter_reader();
    join_none

    // random readiness
    sink_mode = SINK_RANDOM;
    sink_ready_percent = random_range(55, 85);
    source_gap_percent = 10;
    for (int t = 0; t < 6; t++) push_random_tile(t == 3 ? short_length() : TILE_BEATS);
    wait_source_empty();

    // ready every other cycle
    sink_mode = SINK_TOGGLE;
    source_gap_percent = 0;
    for (int t = 0; t < 4; t++) push_random_tile(t == 2 ? 9 : TILE_BEATS);
    wait_source_empty();

    // 30-cycle stalls at hand-overs and with windows in flight
    sink_mode = SINK_STALLS;
    sink_stall_length = 30;
    sink_stall_per_mille = 8;
    push_random_tile(TILE_BEATS);
    push_random_tile(16);
    push_random_tile(TILE_BEATS);
    push_random_tile(3);
    push_random_tile(TILE_BEATS);
    push_random_tile(TILE_BEATS);
    push_random_tile(40);
    push_random_tile(TILE_BEATS);
    for (int t = 0; t < 4; t++) push_random_tile(short_length());
    wait_source_empty();

    // an overlong tile behind a full tile that the east side holds
    wait_drain();
    sink_mode = SINK_HOLD;
    push_random_tile(TILE_BEATS);
    push_random_tile(TILE_BEATS, 90, 64, 0);
    push_random_tile(4);
    wait_cycles(900);
    if (source_queue.size() != 5)
      fail($sformatf("%0d beats of the overlong tile's end and the next tile waiting, expected 5", source_queue.size()));

    // east ready again
    sink_mode = SINK_READY;
    for (int t = 0; t < 3; t++) push_random_tile(TILE_BEATS);
    wait_drain();
    background_reads = 0;
    while (ahb_busy) @(posedge hclk);
    if (out_stall == 0) fail("back-pressure never stalled the output");
  endtask

  // RECORDS
  function automatic bit [511:0] beat_of(bit [63:0] records[SLOTS]);
    bit [511:0] beat;
    for (int s = 0; s < SLOTS; s++) beat[64*s +: 64] = records[s];
    return beat;
  endfunction

  function automatic bit [63:0] kept_record(int slot, int offset, int group, int upper = 0);
    int in_index;
    in_index = random_range(0, 1 << 20);
    return make_record(1, offset, in_index, (upper << 12) | (group << 3) | slot);
  endfunction

  // A tile small enough to rank by hand.
  function automatic void model_self_check();
    bit [511:0] beats[$];
    rbp_tile_expectation result;
    rbp_cfg_t cfg;
    bit [63:0] records[4];
    int counts[OFFSETS];
    rbp_plan_t plan;

    // slot 0 voxels 0, 0, 8, null give degrees 2, 2, 1
    records[0] = make_record(1, 3, 11, 0);
    records[1] = make_record(1, 4, 12, 0);
    records[2] = make_record(1, 5, 13, 8);
    records[3] = make_record(0, 0, 0, 0);
    for (int r = 0; r < 4; r++) begin
      bit [511:0] beat;
      beat = '0;
      beat[63:0] = records[r];
      beats.push_back(beat);
    end
    cfg = RESET_CFG;
    result = expect_tile(beats, cfg, 32);
    if (result.data[0][63:0] != records[2] || result.data[1][63:0] != records[0] ||
        result.data[2][63:0] != records[1] || result.data[3][63:0] != 0)
      fail("reference model ranks the hand-worked window wrongly");
    if (result.user[0][31:0] != {12'd3, 12'd3, 6'd1, 1'b1, 1'b1} || result.user[1] != 0 || !result.last[3])
      fail($sformatf("reference model markers wrong: %s", user_text(result.user[0])));

    // W = 100 at T = 64 gives n = 2, q = 50, cuts 0, 1, 1, ...
    foreach (counts[o]) counts[o] = 0;
    counts[0] = 30;
    counts[1] = 30;
    counts[2] = 40;
    plan = make_plan(counts, 64);
    if (plan.work_tiles != 2 || plan.quota != 50 || plan.work != 100 ||
        plan.cut_count[4:0] != 0 || plan.cut_count[9:5] != 1 || plan.cut_count[134:130] != 1)
      fail("reference model plan wrong for W = 100, T = 64");
    foreach (counts[o]) counts[o] = 0;
    plan = make_plan(counts, 64);
    if (plan.work_tiles != 1 || plan.quota != 0 || plan.cut_count != 0)
      fail("reference model plan wrong for W = 0");
  endfunction

  task automatic test_records();
    bit [511:0] beats[$];
    bit [63:0] records[SLOTS];
    int expected_drops;
    int next;
    bit [31:0] value;
    realtime address_time;

    model_self_check();
    write_config(OFFSET_MASK, 32'h07FF_FFFF & ~(32'h1 << 5) & ~(32'h1 << 17));
    wait_config_settled();
    sink_mode = SINK_READY;
    source_gap_percent = 0;

    // nulls in the middle of windows in several banks
    beats.delete();
    for (int r = 0; r < 12; r++) begin
      for (int s = 0; s < SLOTS; s++) begin
        int offset;
        offset = random_range(0, 26) % 5;
        records[s] = kept_record(s, offset, random_range(0, 3));
      end
      if (r == 1 || r == 5 || r == 6 || r == 10) begin
        records[0] = 0;
        records[3] = {1'b0, 63'h1234_5678_9ABC};
        records[6] = 0;
      end
      if (r % 4 == 0) records[7] = 0;
      beats.push_back(beat_of(records));
    end
    push_tile(beats);

    // dropped records
    expected_drops = 0;
    beats.delete();
    for (int r = 0; r < 16; r++) begin
      for (int s = 0; s < SLOTS; s++) begin
        case ((r * SLOTS + s) % 6)
          1: begin records[s] = kept_record(s, 27 + r % 5, 1); expected_drops++; end
          2: begin records[s] = kept_record(s, (r % 2) ? 5 : 17, 2); expected_drops++; end
          3: begin records[s] = make_record(1, 7, 99, (3 << 3) | ((s + 1 + r % 7) % 8)); expected_drops++; end
          4: records[s] = {1'b0, 5'd31, 58'h2AA_AAAA_AAAA_AAAA};
          default: records[s] = kept_record(s, r % 27 == 5 ? 6 : (r % 27 == 17 ? 18 : r % 27), r % 4);
        endcase
      end
      beats.push_back(beat_of(records));
    end
    push_tile(beats);
    wait_drain();
    wait_hclk(SNAPSHOT_AGE_HCLK + 4);
    ahb_read_unchecked(DROP_COUNT, value, address_time);
    if (value != expected_drops) fail($sformatf("DROP_COUNT reads %0d after the drop tile, expected %0d", value, expected_drops));

    // degree words: counters of one word in consecutive rows and far apart
    beats.delete();
    for (int r = 0; r < 64; r++) beats.push_back('0);
    for (int k = 0; k < 8; k++)
      beats[k][64*1 +: 64] = make_record(1, 1, k, (5 << 6) | ((7 - k) << 3) | 1);
    next = 20;
    for (int c = 0; c < 8; c++)
      for (int extra = 0; extra < c; extra++) begin
        beats[next][64*1 +: 64] = make_record(1, 2, next, (3 << 12) | (5 << 6) | (c << 3) | 1);
        next++;
      end
    for (int k = 0; k < 6; k++) beats[k][64*2 +: 64] = make_record(1, 3, k, (9 << 6) | (2 << 3) | 2);
    beats[6][64*2 +: 64] = make_record(1, 3, 6, (9 << 6) | (3 << 3) | 2);
    beats[7][64*2 +: 64] = make_record(1, 3, 7, (9 << 6) | (4 << 3) | 2);
    beats[0][63:0] = make_record(1, 0, 0, 0);
    beats[1][63:0] = make_record(1, 0, 1, 8);
    beats[2][63:0] = make_record(1, 0, 2, 16);
    beats[3][63:0] = make_record(1, 0, 3, 8);
    beats[0][64*3 +: 64] = make_record(1, 4, 0, (17 << 6) | (1 << 3) | 3);
    beats[31][64*3 +: 64] = make_record(1, 4, 31, (17 << 6) | (1 << 3) | 3);
    beats[62][64*3 +: 64] = make_record(1, 4, 62, (17 << 6) | (1 << 3) | 3);
    beats[1][64*3 +: 64] = make_record(1, 4, 1, (17 << 6) | (2 << 3) | 3);
    beats[2][64*3 +: 64] = make_record(1, 4, 2, (17 << 6) | (3 << 3) | 3);
    beats[33][64*3 +: 64] = make_record(1, 4, 33, (17 << 6) | (3 << 3) | 3);
    for (int r = 0; r < 64; r++)
      for (int s = 4; s < SLOTS; s++)
        begin
          int offset;
          int group;
          offset = random_range(0, 26) % 5;
          group = random_range(0, 7);
          beats[r][64*s +: 64] = kept_record(s, offset, group, random_range(0, 3));
        end
    push_tile(beats);

    // counters past 255
    beats.delete();
    for (int r = 0; r < TILE_BEATS; r++) begin
      for (int s = 0; s < SLOTS; s++) begin
        int offset;
        offset = random_range(0, 26) % 4;
        records[s] = kept_record(s, offset, random_range(0, 63));
      end
      records[4] = kept_record(4, 1, 40, random_range(0, 100));
      records[5] = kept_record(5, 2, (r == 2) ? 41 : 40);
      records[6] = kept_record(6, 3, (r % 9 == 4) ? 12 : 13);
      beats.push_back(beat_of(records));
    end
    push_tile(beats);

    // Two voxels of 128 and 127 records in every slot, the smaller one second
    // in each window. Their order shows whether counts past 127 stay exact.
    // Two tiles fill both halves.
    for (int copy = 0; copy < 2; copy++) begin
      beats.delete();
      for (int r = 0; r < TILE_BEATS; r++) begin
        for (int s = 0; s < SLOTS; s++) begin
          int offset;
          offset = random_range(0, 26) % 5;
          records[s] = kept_record(s, offset, (r % 2) ? 9 : 5, random_range(0, 1000));
        end
        if (r == 131) records = '{default: 0};
        beats.push_back(beat_of(records));
      end
      push_tile(beats);
    end

    // heavy ties
    push_random_tile(64, 100, 1);
    push_random_tile(37, 70, 2);
    push_random_tile(TILE_BEATS, 95, 3);
    push_random_tile(TILE_BEATS, 60, 512);
  endtask

  // RESERVED INPUT INDEX
  localparam int RECORD_KEPT = 0;
  localparam int RECORD_RESERVED = 1;
  localparam int RECORD_OFFSET_HIGH = 2;
  localparam int RECORD_MASKED = 3;
  localparam int RECORD_WRONG_BANK = 4;
  localparam int RECORD_RESERVED_OFFSET_HIGH = 5;
  localparam int RECORD_RESERVED_MASKED = 6;
  localparam int RECORD_RESERVED_WRONG_BANK = 7;
  localparam int RECORD_RESERVED_MASKED_WRONG_BANK = 8;
  localparam int RECORD_NULL = 9;
  localparam int RECORD_NULL_RESERVED = 10;

  localparam bit [31:0] RESERVED_TEST_MASK = 32'h07FF_FFFF & ~(32'h1 << 9) & ~(32'h1 << 21);

  longint     stimulus_drops = 0;           // valid records that the stimulus means to be dropped
  longint     stimulus_mark = 0;
  bit         capture_on = 0;
  bit [511:0] captured_data[$];
  bit [166:0] captured_user[$];
  bit         captured_last[$];

  always @(posedge core_clk) begin : output_capture
    if (capture_on && core_rst_n && m_axis_tvalid && m_axis_tready) begin
      captured_data.push_back(m_axis_tdata);
      captured_user.push_back(m_axis_tuser);
      captured_last.push_back(m_axis_tlast);
    end
  end

  function automatic int unmasked_offset();
    int offset;
    offset = random_range(0, 24);
    if (offset >= 9) offset++;
    if (offset >= 21) offset++;
    return offset;
  endfunction

  // A quarter of the indices differ from the reserved one in a single bit.
  function automatic int ordinary_index();
    int index;
    int bit_number;
    if (chance(25)) begin
      bit_number = random_range(0, 28);
      return int'(RESERVED_INDEX ^ (29'h1 << bit_number));
    end
    index = int'(random_word() & 32'h1FFF_FFFF);
    if (index == int'(RESERVED_INDEX)) index = 0;
    return index;
  endfunction

  function automatic bit reserved_kind(int kind);
    return kind inside {RECORD_RESERVED, RECORD_RESERVED_OFFSET_HIGH, RECORD_RESERVED_MASKED,
                        RECORD_RESERVED_WRONG_BANK, RECORD_RESERVED_MASKED_WRONG_BANK, RECORD_NULL_RESERVED};
  endfunction

  // Adds to stimulus_drops every valid record that a check must drop, once.
  function automatic bit [63:0] record_of_kind(int kind, int slot, int group);
    int offset;
    int index;
    int bank;
    int upper;
    offset = unmasked_offset();
    index = ordinary_index();
    upper = random_range(0, 4095);
    bank = slot;
    if (kind inside {RECORD_OFFSET_HIGH, RECORD_RESERVED_OFFSET_HIGH}) offset = random_range(27, 31);
    if (kind inside {RECORD_MASKED, RECORD_RESERVED_MASKED, RECORD_RESERVED_MASKED_WRONG_BANK})
      offset = chance(50) ? 9 : 21;
    if (kind inside {RECORD_WRONG_BANK, RECORD_RESERVED_WRONG_BANK, RECORD_RESERVED_MASKED_WRONG_BANK})
      bank = (slot + random_range(1, 7)) % SLOTS;
    if (reserved_kind(kind)) index = int'(RESERVED_INDEX);
    if (kind == RECORD_NULL && chance(50)) return '0;
    if (kind != RECORD_KEPT && kind != RECORD_NULL && kind != RECORD_NULL_RESERVED) stimulus_drops++;
    return make_record(kind != RECORD_NULL && kind != RECORD_NULL_RESERVED, offset, index,
                       (upper << 12) | (group << 3) | bank);
  endfunction

  function automatic int random_kind();
    int draw;
    draw = random_range(0, 99);
    if (draw < 45) return RECORD_KEPT;
    if (draw < 60) return RECORD_RESERVED;
    if (draw < 72) return random_range(RECORD_OFFSET_HIGH, RECORD_WRONG_BANK);
    if (draw < 84) return random_range(RECORD_RESERVED_OFFSET_HIGH, RECORD_RESERVED_MASKED_WRONG_BANK);
    if (draw < 92) return RECORD_NULL;
    return RECORD_NULL_RESERVED;
  endfunction

  // Every slot of the first, a middle and the last beat carries a reserved record.
  function automatic void mixed_tile(ref bit [511:0] beats[$], input int length, input int group_span);
    beats.delete();
    for (int r = 0; r < length; r++) begin
      bit [511:0] beat;
      bit marked;
      marked = (r == 0 || r == length / 2 || r == length - 1);
      for (int s = 0; s < SLOTS; s++) begin
        int kind;
        int group;
        kind = marked ? RECORD_RESERVED : random_kind();
        group = random_range(0, group_span - 1);
        beat[64*s +: 64] = record_of_kind(kind, s, group);
      end
      beats.push_back(beat);
    end
  endfunction

  // The tile with each record that only the reserved index drops made null, and with the
  // reserved index taken off each record that another check drops as well. Returns the
  // number of records made null.
  function automatic int reserved_twin(bit [511:0] beats[$], ref bit [511:0] twin[$]);
    int removed;
    removed = 0;
    twin = beats;
    foreach (twin[r])
      for (int s = 0; s < SLOTS; s++) begin
        bit [63:0] record;
        bit other;
        record = twin[r][64*s +: 64];
        if (record[63] && record[57:29] == RESERVED_INDEX) begin
          other = record[62:58] > 26 || !RESERVED_TEST_MASK[record[62:58]] || record[2:0] != s[2:0];
          if (other) begin
            record[57:29] = 29'h0ABC_DEF;
          end else begin
            record = '0;
            removed++;
          end
          twin[r][64*s +: 64] = record;
        end
      end
    return removed;
  endfunction

  // Runs one tile through an empty block and reads DROP_COUNT and LAST_PLAN around it.
  // The tile must drop the records that the stimulus counted since the previous run.
  task automatic run_alone(bit [511:0] beats[$], bit with_last, string what, output bit [31:0] plan);
    bit [31:0] drops_before;
    bit [31:0] drops;
    longint    expected;
    realtime   address_time;
    expected = stimulus_drops - stimulus_mark;
    stimulus_mark = stimulus_drops;
    wait_drain();
    wait_hclk(SNAPSHOT_AGE_HCLK + 4);
    ahb_read_unchecked(DROP_COUNT, drops_before, address_time);
    captured_data.delete();
    captured_user.delete();
    captured_last.delete();
    push_tile(beats, with_last);
    wait_drain();
    if (captured_data.size() != beats.size())
      fail($sformatf("%s: %0d output beats, expected %0d", what, captured_data.size(), beats.size()));
    wait_hclk(SNAPSHOT_AGE_HCLK + 4);
    ahb_read_unchecked(DROP_COUNT, drops, address_time);
    ahb_read_unchecked(LAST_PLAN, plan, address_time);
    if (drops - drops_before != expected[31:0])
      fail($sformatf("%s: DROP_COUNT went from %0d to %0d, expected %0d drops", what, drops_before, drops, expected));
  endtask

  task automatic check_stimulus_drops();
    bit [31:0] drops;
    realtime   address_time;
    wait_drain();
    wait_hclk(SNAPSHOT_AGE_HCLK + 4);
    ahb_read_unchecked(DROP_COUNT, drops, address_time);
    if (drops != stimulus_drops[31:0]) fail($sformatf("DROP_COUNT reads %0d, the stimulus holds %0d drops", drops, stimulus_drops));
  endtask

  // A reserved record must leave the block as the same tile with that record null would.
  task automatic run_with_twin(bit [511:0] beats[$], bit with_last, string what);
    bit [511:0] twin[$];
    bit [511:0] data[$];
    bit [166:0] user[$];
    bit         last[$];
    bit [31:0]  plan;
    bit [31:0]  twin_plan;
    longint     tile_drops;
    int         removed;

    tile_drops = stimulus_drops - stimulus_mark;
    removed = reserved_twin(beats, twin);
    if (removed == 0) fail($sformatf("%s: the stimulus holds no record that only the reserved index drops", what));
    run_alone(beats, with_last, what, plan);
    data = captured_data;
    user = captured_user;
    last = captured_last;

    stimulus_drops += tile_drops - removed;
    run_alone(twin, with_last, {what, " without reserved records"}, twin_plan);
    if (twin_plan != plan)
      fail($sformatf("%s: LAST_PLAN reads %08h, and %08h with the reserved records made null", what, plan, twin_plan));
    if (captured_data.size() == data.size())
      foreach (data[j])
        if (captured_data[j] != data[j] || captured_user[j] != user[j] || captured_last[j] != last[j]) begin
          fail($sformatf("%s: output beat %0d differs once the reserved records are made null\n    tuser %s\n    tuser %s",
                         what, j, user_text(user[j]), user_text(captured_user[j])));
          break;
        end
  endtask

  function automatic void reserved_model_check();
    bit [511:0] beats[$];
    rbp_tile_expectation result;
    rbp_cfg_t cfg;

    beats.push_back('0);
    beats[0][64*3 +: 64] = make_record(1, 5, int'(RESERVED_INDEX), (6 << 3) | 3);
    cfg = RESET_CFG;
    result = expect_tile(beats, cfg, SORT_WINDOW);
    if (result.drops != 1 || result.data[0] != 0 || result.plan.work != 0 || result.plan.quota != 0 ||
        result.plan.work_tiles != 1 || result.plan.cut_count != 0)
      fail($sformatf("reference model keeps a reserved record: drops %0d, %s", result.drops, user_text(result.user[0])));

    for (int b = 0; b < 29; b++) begin
      bit [63:0] record;
      record = make_record(1, 5, int'(RESERVED_INDEX ^ (29'h1 << b)), (6 << 3) | 3);
      if (!record_kept(record, 3, cfg)) fail($sformatf("reference model drops IN_INDEX %07h", record[57:29]));
    end
  endfunction

  task automatic test_reserved();
    bit [511:0] beats[$];
    bit [31:0]  plan;
    longint     stalls_before;
    int         first_tile;
    int         kinds[SLOTS];
    int         twin_lengths[$] = '{1, 2, 9, 37, TILE_BEATS};

    reserved_model_check();
    capture_on = 1;
    write_config(OFFSET_MASK, RESERVED_TEST_MASK);
    write_config(TILE_SIZE, 64);
    wait_config_settled();
    sink_mode = SINK_READY;
    source_gap_percent = 0;

    // one reserved record in slot 3
    beats.delete();
    beats.push_back('0);
    beats[0][64*3 +: 64] = make_record(1, 5, int'(RESERVED_INDEX), (6 << 3) | 3);
    stimulus_drops++;
    run_alone(beats, 1, "one reserved record", plan);
    if (captured_data.size() == 1) begin
      if (captured_data[0] != 0) fail($sformatf("one reserved record: output beat %h, expected zeros", captured_data[0]));
      if (captured_user[0] != 167'h7 || !captured_last[0])
        fail($sformatf("one reserved record: %s last %0d, expected n=1 q=0 W=0 and no cuts", user_text(captured_user[0]),
                       captured_last[0]));
    end
    if (plan != 32'h0000_0001) fail($sformatf("one reserved record: LAST_PLAN reads %08h, expected 00000001", plan));

    // a reserved record in each slot among kept ones
    for (int slot = 0; slot < SLOTS; slot++) begin
      beats.delete();
      beats.push_back('0);
      for (int s = 0; s < SLOTS; s++)
        beats[0][64*s +: 64] = record_of_kind(s == slot ? RECORD_RESERVED : RECORD_KEPT, s, random_range(0, 7));
      run_alone(beats, 1, $sformatf("reserved record in slot %0d", slot), plan);
      if (captured_data.size() == 1)
        for (int s = 0; s < SLOTS; s++)
          if (captured_data[0][64*s +: 64] != (s == slot ? 64'h0 : beats[0][64*s +: 64]))
            fail($sformatf("reserved record in slot %0d: slot %0d leaves as %016h", slot, s, captured_data[0][64*s +: 64]));
      if (plan != {2'b00, 12'd7, 12'd7, 6'd1})
        fail($sformatf("reserved record in slot %0d: LAST_PLAN reads %08h, expected W=7 q=7 n=1", slot, plan));
    end

    // reserved records in all eight slots
    beats.delete();
    beats.push_back('0);
    for (int s = 0; s < SLOTS; s++) beats[0][64*s +: 64] = record_of_kind(RECORD_RESERVED, s, s);
    run_alone(beats, 1, "eight reserved records", plan);
    if (captured_data.size() == 1 && captured_data[0] != 0) fail("eight reserved records: output beat not zero");
    if (plan != 32'h0000_0001) fail($sformatf("eight reserved records: LAST_PLAN reads %08h, expected 00000001", plan));

    // reserved records that fail another check too, one a tile, then all in one
    for (int kind = RECORD_RESERVED_OFFSET_HIGH; kind <= RECORD_RESERVED_MASKED_WRONG_BANK; kind++) begin
      int slot;
      slot = (kind * 3) % SLOTS;
      beats.delete();
      beats.push_back('0);
      beats[0][64*slot +: 64] = record_of_kind(kind, slot, 1);
      run_alone(beats, 1, $sformatf("reserved record of kind %0d in slot %0d", kind, slot), plan);
      if (plan != 32'h0000_0001) fail($sformatf("reserved record of kind %0d: LAST_PLAN reads %08h", kind, plan));
    end
    kinds = '{RECORD_RESERVED_OFFSET_HIGH, RECORD_RESERVED_MASKED, RECORD_RESERVED_WRONG_BANK,
              RECORD_RESERVED_MASKED_WRONG_BANK, RECORD_RESERVED, RECORD_KEPT, RECORD_NULL_RESERVED, RECORD_OFFSET_HIGH};
    for (int rotate = 0; rotate < SLOTS; rotate += 3) begin
      beats.delete();
      beats.push_back('0);
      for (int s = 0; s < SLOTS; s++) beats[0][64*s +: 64] = record_of_kind(kinds[(s + rotate) % SLOTS], s, 2);
      run_alone(beats, 1, $sformatf("every kind of record, rotated by %0d", rotate), plan);
      if (plan[29:18] != 1) fail($sformatf("every kind of record: LAST_PLAN reads %08h, expected W=1", plan));
    end

    // null records that carry the reserved index
    beats.delete();
    beats.push_back('0);
    for (int s = 0; s < SLOTS; s++)
      beats[0][64*s +: 64] = record_of_kind(s inside {0, 2, 5, 7} ? RECORD_NULL_RESERVED : RECORD_KEPT, s, 3);
    run_alone(beats, 1, "null records with the reserved index", plan);
    if (plan[29:18] != 4) fail($sformatf("null records with the reserved index: LAST_PLAN reads %08h, expected W=4", plan));
    beats.delete();
    for (int r = 0; r < 5; r++) begin
      beats.push_back('0);
      for (int s = 0; s < SLOTS; s++)
        beats[r][64*s +: 64] = record_of_kind((r + s) % 3 == 0 ? RECORD_NULL : RECORD_NULL_RESERVED, s, 0);
    end
    run_alone(beats, 1, "null records only", plan);
    if (plan != 32'h0000_0001) fail($sformatf("null records only: LAST_PLAN reads %08h, expected 00000001", plan));

    // IN_INDEX one bit short of the reserved index, in every slot
    beats.delete();
    for (int b = 0; b < 29; b++) begin
      beats.push_back('0);
      for (int s = 0; s < SLOTS; s++)
        beats[b][64*s +: 64] = make_record(1, unmasked_offset(), int'(RESERVED_INDEX ^ (29'h1 << b)), ((b % 8) << 3) | s);
    end
    run_alone(beats, 1, "indices one bit short of the reserved index", plan);
    if (plan[29:18] != 29 * SLOTS)
      fail($sformatf("indices one bit short of the reserved index: LAST_PLAN reads %08h, expected W=%0d", plan, 29 * SLOTS));

    // Reserved records share a voxel with the first record of each slot. Counted as degree,
    // they would move that record behind the second one of the window.
    beats.delete();
    for (int r = 0; r < 8; r++) beats.push_back('0);
    for (int s = 0; s < SLOTS; s++) begin
      beats[0][64*s +: 64] = make_record(1, 3, 100 + s, (1 << 3) | s);
      beats[1][64*s +: 64] = make_record(1, 4, 200 + s, (2 << 3) | s);
      beats[4][64*s +: 64] = make_record(1, 6, int'(RESERVED_INDEX), (1 << 3) | s);
      beats[5][64*s +: 64] = make_record(1, 7, int'(RESERVED_INDEX), (1 << 3) | s);
    end
    stimulus_drops += 2 * SLOTS;
    run_alone(beats, 1, "reserved records on a kept voxel", plan);
    if (captured_data.size() == 8 && (captured_data[0] != beats[0] || captured_data[1] != beats[1]))
      fail("reserved records on a kept voxel: the first window is reordered, so they were counted as degree");
    if (plan != {2'b00, 12'd16, 12'd16, 6'd1})
      fail($sformatf("reserved records on a kept voxel: LAST_PLAN reads %08h, expected W=16 q=16 n=1", plan));

    // the first, a middle and the last beat, with and without the reserved records
    foreach (twin_lengths[i]) begin
      mixed_tile(beats, twin_lengths[i], 4);
      run_with_twin(beats, 1, $sformatf("mixed tile of length %0d", twin_lengths[i]));
    end
    mixed_tile(beats, TILE_BEATS, 8);
    run_with_twin(beats, 0, "overlong mixed tile");

    // a one-beat tile right behind an overlong one
    wait_drain();
    mixed_tile(beats, TILE_BEATS, 16);
    push_tile(beats, 0);
    mixed_tile(beats, 1, 4);
    push_tile(beats);
    mixed_tile(beats, 2, 4);
    push_tile(beats);
    wait_drain();
    check_counters_quiet();
    check_stimulus_drops();

    // full tiles back to back keep one tile in 256 cycles
    stalls_before = in_stall_all;
    first_tile = first_out_cycle.size();
    for (int t = 0; t < 6; t++) begin
      mixed_tile(beats, TILE_BEATS, 48);
      push_tile(beats);
    end
    wait_drain();
    if (in_stall_all != stalls_before)
      fail($sformatf("s_axis_tready was low in %0d cycles of back-to-back full tiles", in_stall_all - stalls_before));
    for (int i = first_tile + 3; i < first_out_cycle.size(); i++)
      if (first_out_cycle[i] - first_out_cycle[i - 1] != TILE_BEATS)
        fail($sformatf("full tiles %0d and %0d start %0d cycles apart, expected %0d", i - 1, i,
                       first_out_cycle[i] - first_out_cycle[i - 1], TILE_BEATS));

    // back-pressure and gaps
    sink_mode = SINK_STALLS;
    sink_stall_length = 30;
    sink_stall_per_mille = 8;
    source_gap_percent = 10;
    for (int t = 0; t < 8; t++) begin
      mixed_tile(beats, short_length(), 8);
      push_tile(beats);
    end
    mixed_tile(beats, TILE_BEATS, 8);
    push_tile(beats, 0);
    mixed_tile(beats, 1, 8);
    push_tile(beats);
    wait_drain();
    sink_mode = SINK_READY;
    source_gap_percent = 0;
    check_counters_quiet();
    check_stimulus_drops();
    capture_on = 0;
  endtask

  // TILE LENGTHS
  task automatic test_tiles();
    int lengths[$] = '{256, 64, 256, 1, 256, 8, 8, 8, 256, 2, 3, 5, 4, 256, 7, 7, 256};
    write_config(TILE_SIZE, 128);
    wait_config_settled();
    sink_mode = SINK_READY;
    source_gap_percent = 0;

    foreach (lengths[i]) push_random_tile(lengths[i], 90, 32);
    push_random_tile(16, 0, 32);
    push_random_tile(TILE_BEATS);
    push_random_tile(300);
    push_random_tile(TILE_BEATS);
    push_random_tile(513);
    push_random_tile(1);
    push_random_tile(TILE_BEATS);
    for (int t = 0; t < 24; t++) push_random_tile(short_length(), 85, 32);
    push_random_tile(TILE_BEATS);
    push_random_tile(1);
    push_random_tile(1);
    push_random_tile(1);
    push_random_tile(TILE_BEATS);
    push_random_tile(100, 90, 32, 0);
    push_random_tile(TILE_BEATS - 100);

    // short tiles back to back, each last beat waiting for the previous plan
    for (int t = 0; t < 12; t++) push_random_tile(1 + t % 6, 90, 32);
    wait_drain();
    if (latency_excluded != 0) fail($sformatf("%0d tiles excluded from the latency check", latency_excluded));
    if (model.overlong_count != 3) fail($sformatf("model saw %0d overlong tiles, the stimulus has 3", model.overlong_count));
  endtask

  // CONFIGURATION
  task automatic run_ops_checked(ref ahb_op_t ops[$]);
    ahb_run(ops);
  endtask

  task automatic test_config();
    bit [31:0] value;
    ahb_op_t ops[$];
    bit [11:0] addresses[$] = '{CONTROL, TILE_SIZE, OFFSET_MASK, STATUS, DROP_COUNT, OVERLONG_COUNT,
                                IN_STALL_COUNT, OUT_STALL_COUNT, TILE_COUNT, LAST_PLAN,
                                12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
    int illegal[$] = '{0, 1, 100, 4096};
    int sizes[$] = '{64, 128, 256, 512, 1024, 2048};
    longint beats_before;

    sink_mode = SINK_READY;
    source_gap_percent = 0;

    // every register at reset
    ops.delete();
    foreach (addresses[i]) ops.push_back(ahb_op(0, addresses[i]));
    ahb_run(ops);
    if (ops[3].rdata != 32'h4) fail($sformatf("STATUS reads %08h after reset, expected 00000004", ops[3].rdata));
    for (int i = 4; i < 10; i++)
      if (ops[i].rdata != 0) fail($sformatf("register %03h reads %08h after reset, expected 0", ops[i].addr, ops[i].rdata));

    // reads right behind writes
    ops.delete();
    ops.push_back(ahb_op(1, TILE_SIZE, 512));
    ops.push_back(ahb_op(0, TILE_SIZE));
    ops.push_back(ahb_op(0, STATUS));
    ahb_run(ops);
    if (!ops[2].rdata[0]) fail("STATUS.CFG_PENDING not set in the cycle after a configuration write");
    ops.delete();
    ops.push_back(ahb_op(1, OFFSET_MASK, 32'h05A5_A5A5));
    ops.push_back(ahb_op(0, OFFSET_MASK));
    ops.push_back(ahb_op(1, CONTROL, 32'h8000_0001));
    ops.push_back(ahb_op(0, CONTROL));
    ops.push_back(ahb_op(1, OFFSET_MASK, 32'hFFFF_FFFF));
    ops.push_back(ahb_op(0, OFFSET_MASK));
    ahb_run(ops);
    wait_config_settled();
    push_probe_tile(16);
    wait_source_empty();

    // every legal tile size
    foreach (sizes[i]) begin
      write_config(TILE_SIZE, sizes[i]);
      wait_config_settled();
      push_random_tile(TILE_BEATS, 85, 64);
      push_probe_tile(9);
      wait_source_empty();
    end

    // illegal tile sizes
    foreach (illegal[i]) begin
      ops.delete();
      ops.push_back(ahb_op(1, TILE_SIZE, illegal[i]));
      ops.push_back(ahb_op(0, TILE_SIZE));
      ops.push_back(ahb_op(0, STATUS));
      ops.push_back(ahb_op(1, STATUS, 32'h0000_0005));
      ops.push_back(ahb_op(0, STATUS));
      ahb_run(ops);
      if (ops[2].rdata[0]) fail($sformatf("illegal TILE_SIZE %0d started a configuration transfer", illegal[i]));
      if (!ops[4].rdata[1]) fail("CFG_ERROR cleared by a write without bit 1");
      ops.delete();
      ops.push_back(ahb_op(1, STATUS, 32'h0000_0002));
      ops.push_back(ahb_op(0, STATUS));
      ahb_run(ops);
      push_probe_tile(9);
      wait_source_empty();
    end

    // a write in the middle of a tile
    push_random_tile(TILE_BEATS, 90, 64);
    push_probe_tile(12);
    beats_before = beats_in;
    while (beats_in < beats_before + 40) @(posedge core_clk);
    write_config(TILE_SIZE, 64);
    write_config(OFFSET_MASK, 32'h03F0_0FFF);
    wait_source_empty();
    wait_config_settled();
    push_random_tile(TILE_BEATS, 90, 64);
    push_probe_tile(16);
    for (int t = 0; t < 6; t++) push_probe_tile(8);
    wait_cycles(200);
    write_config(OFFSET_MASK, 32'h07FF_FFF0);
    write_config(TILE_SIZE, 256);
    wait_source_empty();
    wait_config_settled();
    push_probe_tile(16);
    wait_source_empty();

    // CONTROL.ENABLE stops new tiles only
    push_random_tile(TILE_BEATS, 90, 64);
    beats_before = beats_in;
    while (beats_in < beats_before + 30) @(posedge core_clk);
    write_config(CONTROL, 0);
    wait_source_empty(2000);
    wait_config_settled();
    watchdog_hold = 1;
    push_random_tile(32);
    beats_before = beats_in;
    wait_cycles(300);
    if (beats_in != beats_before) fail("a new tile was accepted with CONTROL.ENABLE 0");
    write_config(CONTROL, 1);
    wait_config_settled();
    wait_source_empty(2000);
    watchdog_hold = 0;

    // one record and no record
    begin
      bit [511:0] beats[$];
      beats.push_back('0);
      beats[0][64*5 +: 64] = make_record(1, 13, 77, (2 << 3) | 5);
      push_tile(beats);
      for (int r = 0; r < 15; r++) beats.push_back('0);
      push_tile(beats);
    end
    push_random_tile(8, 0, 4);
    push_random_tile(1, 0, 4);

    // transfer attributes
    ops.delete();
    ops.push_back(ahb_op(1, TILE_SIZE, 1024));
    ops[0].size = 3'd0;
    ops.push_back(ahb_op(0, TILE_SIZE));
    ops.push_back(ahb_op(1, TILE_SIZE, 128));
    ops[2].sel = 0;
    ops.push_back(ahb_op(1, TILE_SIZE, 128));
    ops[3].trans = 2'b00;
    ops.push_back(ahb_op(1, TILE_SIZE, 128));
    ops[4].trans = 2'b01;
    ops.push_back(ahb_op(1, TILE_SIZE, 128));
    ops[5].ready = 0;
    ops.push_back(ahb_op(0, TILE_SIZE));
    ops.push_back(ahb_op(1, 12'h040, 32'hFFFF_FFFF));
    ops.push_back(ahb_op(0, 12'h040));
    ops.push_back(ahb_op(1, STATUS, 32'h0000_0005));
    ops.push_back(ahb_op(0, STATUS));
    ops.push_back(ahb_op(1, TILE_SIZE, 2048));
    ops.push_back(ahb_op(1, TILE_SIZE, 64));
    ops.push_back(ahb_op(0, TILE_SIZE));
    ahb_run(ops);
    wait_config_settled();
    push_probe_tile(16);
    wait_source_empty();
    check_config_registers();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    ahb_op_t ops[$];

    // OUT_STALL_COUNT past 16 bits, then cleared by the first reset below
    sink_mode = SINK_HOLD;
    push_random_tile(8);
    wait (m_axis_tvalid);
    wait_cycles(65600);
    sink_mode = SINK_READY;
    last_progress_cycle = core_cycle;
    check_counters_quiet();
    if (out_stall < 65536) fail($sformatf("the output stalled for %0d cycles only", out_stall));

    for (int variant = 0; variant < 3; variant++) begin
      case (variant)
        0: begin
          write_config(TILE_SIZE, 256);
          write_config(OFFSET_MASK, 32'h07EF_FBFF);
        end
        1: write_config(TILE_SIZE, 128);
        default: write_config(OFFSET_MASK, 32'h07FF_FFFE);
      endcase
      wait_config_settled();
      sink_mode = (variant == 1) ? SINK_RANDOM : SINK_READY;
      sink_ready_percent = 85;
      source_gap_percent = 0;
      push_random_tile(TILE_BEATS);
      push_random_tile(40);
      push_random_tile(TILE_BEATS);
      push_random_tile(TILE_BEATS);
      push_random_tile(8);
      while (beats_out < 300 + variant * 40) @(posedge core_clk);
      core_reset_pulse(16 + 3 * variant);

      // an AHB transfer in the first hclk cycle after the reset
      ops.delete();
      if (variant == 2) begin
        ops.push_back(ahb_op(1, OFFSET_MASK, 32'h07FF_FF0F));
        ops.push_back(ahb_op(0, OFFSET_MASK));
      end else begin
        ops.push_back(ahb_op(0, TILE_SIZE));
        ops.push_back(ahb_op(0, OFFSET_MASK));
        ops.push_back(ahb_op(0, CONTROL));
      end
      ahb_run(ops, 1);
      wait_config_settled();
      push_random_tile(TILE_BEATS);
      push_random_tile(1);
      push_random_tile(64);
      check_counters_quiet();
      check_config_registers();
    end

    // A beat waits through a core reset and its release. The synchronizer
    // holds the core in reset up to the third core_clk edge after core_rst_n
    // rises, so IN_STALL_COUNT takes the waiting cycles from there on and
    // none of the three before.
    sink_mode = SINK_READY;
    wait_drain();
    fork
      core_reset_pulse(16);
      begin
        wait (!core_rst_n);
        push_random_tile(4);
      end
    join
    wait_config_settled();
    wait_drain();
    if (in_stall_all - in_stall_late != 3)
      fail($sformatf("the waiting beat stalled in %0d of the three edges before the release, expected 3",
                     in_stall_all - in_stall_late));
    if (in_stall_late == 0) fail("the waiting beat was taken at once after the release");
    check_counters_quiet();

    // Test mode inside a core reset, which takes the reset straight from the
    // port while the ports must stay as the reset sets them. test_mode falls
    // again before the reset ends, because every gated register loads in
    // every cycle while it is 1.
    begin
      longint target;
      sink_mode = SINK_READY;
      push_random_tile(TILE_BEATS);
      push_random_tile(TILE_BEATS);
      target = beats_out + 100;
      while (beats_out < target) @(posedge core_clk);
      @(posedge core_clk);
      #(core_period * 0.31);
      core_rst_n = 0;
      wait_cycles(4);
      test_mode = 1;
      wait_cycles(8);
      test_mode = 0;
      wait_cycles(4);
      #(core_period * 0.43);
      core_rst_n = 1;
      wait_config_settled();
      push_random_tile(TILE_BEATS);
      push_random_tile(3);
      check_counters_quiet();
    end
  endtask

  // TILE_COUNT PAST 16 BITS
  // One-beat tiles of null records, fed a few at a time, until TILE_COUNT
  // has carried into its upper half.
  task automatic tile_count_carry(longint tiles);
    longint target;
    bit [511:0] beats[$];
    sink_mode = SINK_READY;
    source_gap_percent = 0;
    beats.push_back('0);
    target = model.tiles_in + tiles;
    while (model.tiles_in + source_queue.size() < target) begin
      if (source_queue.size() < 8) push_tile(beats);
      else @(posedge core_clk);
    end
    wait_drain(4000000);
    check_counters_quiet();
  endtask

  // Not in the sign-off list, since it runs for about 1.5 million core cycles.
  task automatic test_tile_count();
    longint start_cycle;
    start_cycle = core_cycle;
    tile_count_carry(65540);
    $display("TILE_COUNT carry: %0d tiles in %0d cycles", model.tile_count, core_cycle - start_cycle);
  endtask

  // REGISTER-FILE RESET
  task automatic test_ahb_reset();
    ahb_op_t ops[$];
    for (int variant = 0; variant < 3; variant++) begin
      case (variant)
        0: begin
          write_config(TILE_SIZE, 64);
          write_config(OFFSET_MASK, 32'h06DB_6DB6);
        end
        1: write_config(TILE_SIZE, 512);
        default: write_config(OFFSET_MASK, 32'h05FF_FFFF);
      endcase
      wait_config_settled();
      sink_mode = SINK_READY;
      source_gap_percent = 0;
      for (int t = 0; t < 5; t++) push_random_tile(t == 2 ? 20 : TILE_BEATS);
      while (beats_in < 200 + variant * 100) @(posedge core_clk);

      // transfers while hresetn is low are ignored
      fork
        ahb_reset_pulse(4 + variant);
        begin
          wait (!hresetn);
          ops.delete();
          ops.push_back(ahb_op(1, OFFSET_MASK, 32'h0123_4567));
          ops.push_back(ahb_op(0, TILE_SIZE));
          ops.push_back(ahb_op(0, TILE_COUNT));
          ahb_run(ops);
        end
      join
      while (ahb_busy) @(negedge hclk);

      // the first hclk cycle after the reset
      ops.delete();
      if (variant == 2) begin
        ops.push_back(ahb_op(1, TILE_SIZE, 256));
        ops.push_back(ahb_op(0, TILE_SIZE));
      end
      ops.push_back(ahb_op(0, CONTROL));
      ops.push_back(ahb_op(0, OFFSET_MASK));
      ops.push_back(ahb_op(0, STATUS));
      ops.push_back(ahb_op(0, TILE_COUNT));
      ops.push_back(ahb_op(0, OUT_STALL_COUNT));
      ahb_run(ops, 1);
      wait_config_settled();
      push_random_tile(TILE_BEATS);
      push_probe_tile(16);
      check_counters_quiet();
      check_config_registers();
    end
  endtask

  // BOTH RESETS
  bit sweep_feed = 0;

  task automatic probe_feeder();
    while (sweep_feed) begin
      if (source_queue.size() < 40) push_probe_tile(16);
      @(posedge core_clk);
    end
  endtask

  task automatic wait_tiles_after_settle(int tiles);
    longint target;
    int cycles;
    target = model.tile_count + tiles;
    cycles = 0;
    while (model.tile_count < target) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 5000) begin
        fail("probe tiles stopped after a reset");
        return;
      end
    end
  endtask

  task automatic test_both_resets();
    bit [31:0] masks[2] = '{32'h0555_5555, 32'h02AA_AAAA};
    int sizes[2] = '{64, 128};

    // from arbitrary traffic
    for (int round = 0; round < 3; round++) begin
      write_config(TILE_SIZE, 64 << round);
      write_config(OFFSET_MASK, 32'h07FF_FFFF ^ (32'h1 << (round * 5)));
      wait_config_settled();
      sink_mode = SINK_RANDOM;
      sink_ready_percent = 80;
      source_gap_percent = 5;
      for (int t = 0; t < 4; t++) push_random_tile(short_length());
      wait_cycles(random_range(50, 600));
      both_reset_pulse(16, 4);
      sink_mode = SINK_READY;
      wait_config_settled();
      push_random_tile(TILE_BEATS);
      push_random_tile(5);
      check_counters_quiet();
      check_config_registers();
    end

    // A core reset inside a long hresetn leaves the core with no configuration
    // to take, so a waiting beat must stay out until hresetn rises.
    fork
      ahb_reset_pulse(80);
      begin
        wait_hclk(4);
        core_reset_pulse(16);
        push_random_tile(8);
        wait_cycles(4);
        expect_unconfigured = 1;
        while (!hresetn) @(posedge core_clk);
        expect_unconfigured = 0;
      end
    join
    wait_config_settled();
    wait_drain();
    check_counters_quiet();

    // every cycle of a configuration transfer
    source_gap_percent = 0;
    sweep_feed = 1;
    fork
      probe_feeder();
    join_none
    for (int kind = 0; kind < 3; kind++) begin
      int steps;
      steps = (kind == 0) ? 44 : 15;
      for (int step = 0; step < steps; step++) begin
        if (step % 2 == 0) write_config(TILE_SIZE, sizes[(step / 2) % 2]);
        write_config(OFFSET_MASK, masks[step % 2]);
        case (kind)
          0: begin
            wait_cycles(step);
            core_reset_pulse(16);
          end
          1: begin
            wait_hclk(step);
            ahb_reset_pulse(4);
          end
          default: begin
            wait_hclk(step);
            both_reset_pulse(16, 4);
          end
        endcase
        wait_config_settled();
        wait_tiles_after_settle(2);
      end
    end
    sweep_feed = 0;
    wait_drain();

    snapshot_sweep();
  endtask

  // A snapshot read is either the old value or the cleared one, never a blend.
  task automatic snapshot_sweep();
    bit [11:0] order[6] = '{DROP_COUNT, OVERLONG_COUNT, IN_STALL_COUNT, OUT_STALL_COUNT, TILE_COUNT, LAST_PLAN};
    bit [31:0] old_values[6];
    bit [31:0] value;
    realtime address_time;

    write_config(OFFSET_MASK, 32'h0505_0505);
    wait_config_settled();
    for (int kind = 0; kind < 3; kind++) begin
      int steps;
      steps = (kind == 0) ? 40 : 14;
      for (int step = 0; step < steps; step++) begin
        if (model.tile_count == 0) begin
          sink_mode = SINK_TOGGLE;
          push_probe_tile(16);
          push_random_tile(TILE_BEATS, 80, 16, 0);
          wait_drain();
          sink_mode = SINK_READY;
        end
        check_counters_quiet();
        old_values = '{model.drop_count[31:0], model.overlong_count[31:0], in_stall_all[31:0],
                       out_stall[31:0], model.tile_count[31:0], model.last_plan};

        fork
          case (kind)
            0: begin
              wait_cycles(step);
              core_reset_pulse(16);
            end
            1: begin
              wait_hclk(step);
              ahb_reset_pulse(4);
            end
            default: begin
              wait_hclk(step);
              both_reset_pulse(16, 4);
            end
          endcase
          for (int k = 0; k < 30; k++) begin
            ahb_read_unchecked(order[k % 6], value, address_time);
            if (value != old_values[k % 6] && value != 0)
              fail($sformatf("register %03h reads %08h around a reset, expected %08h or 0",
                             order[k % 6], value, old_values[k % 6]));
          end
        join
        wait_config_settled();
        if (kind != 1) begin
          for (int k = 0; k < 6; k++) begin
            ahb_read_unchecked(order[k], value, address_time);
            if (value != 0) fail($sformatf("register %03h reads %08h after a core reset, expected 0", order[k], value));
          end
        end
      end
    end
  endtask

  // MAIN
  longint limit_ns = 400000;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_name == "tile_count") limit_ns = 1500000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    debug = $test$plusargs("debug");
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    sink_random_state = sink_random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    model = new(SORT_WINDOW);
    $display("forestay_rbp_tb: test %s seed %0d core period %0.4f ns", test_name, seed, core_period);

    fork
      begin
        #(real'(limit_ns));
        fail($sformatf("watchdog: run not finished after %0d ns", limit_ns));
        $fatal(1, "BENCH FAIL: watchdog");
      end
    join_none

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "records": test_records();
      "tiles": test_tiles();
      "config": test_config();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "both_resets": test_both_resets();
      "reserved": test_reserved();
      "tile_count": test_tile_count();
      default: fail({"unknown test ", test_name});
    endcase

    wait_drain();
    check_counters_quiet();
    $display("tiles %0d, beats in %0d, beats out %0d, latency measured on %0d tiles (worst %0d), excluded %0d",
             model.tiles_in, beats_in, beats_out, latency_measured, latency_worst, latency_excluded);
    $display("last beats taken with at most %0d beats of the previous tile left to send", hold_left_worst);
    if (errors > 0) $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
