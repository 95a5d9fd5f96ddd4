package rbp_reference_model;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 8;
  localparam int OFFSETS = 27;
  localparam int TILE_BEATS = 256;
  localparam int USER_BITS = 167;
  localparam bit [28:0] RESERVED_INDEX = 29'h1FFF_FFFF;  // from release 1.2

  // CONFIGURATION
  typedef struct packed {
    bit        enable;
    bit [11:0] tile_size;
    bit [26:0] offset_mask;
  } rbp_cfg_t;

  localparam rbp_cfg_t RESET_CFG = '{enable: 1'b1, tile_size: 12'h800, offset_mask: 27'h7FF_FFFF};

  function automatic bit legal_tile_size(bit [31:0] value);
    return value == 64 || value == 128 || value == 256 || value == 512 || value == 1024 || value == 2048;
  endfunction

  function automatic string cfg_text(rbp_cfg_t cfg);
    return $sformatf("enable=%0d tile_size=%0d offset_mask=%07h", cfg.enable, cfg.tile_size, cfg.offset_mask);
  endfunction

  // RECORDS
  function automatic bit [63:0] make_record(bit valid, int offset, int in_index, int out_index);
    bit [63:0] record;
    record[63] = valid;
    record[62:58] = offset[4:0];
    record[57:29] = in_index[28:0];
    record[28:0] = out_index[28:0];
    return record;
  endfunction

  function automatic bit record_kept(bit [63:0] record, int slot, rbp_cfg_t cfg);
    int offset;
    offset = int'(record[62:58]);
    if (!record[63]) return 0;
    if (offset > 26) return 0;
    if (!cfg.offset_mask[offset]) return 0;
    if (record[2:0] != slot[2:0]) return 0;
    if (record[57:29] == RESERVED_INDEX) return 0;
    return 1;
  endfunction

  function automatic bit [63:0] slot_of(bit [511:0] beat, int slot);
    return beat[64*slot +: 64];
  endfunction

  // WORK PLAN
  typedef struct packed {
    bit [134:0] cut_count;
    bit [11:0]  work;
    bit [11:0]  quota;
    bit [5:0]   work_tiles;
  } rbp_plan_t;

  function automatic rbp_plan_t make_plan(int counts[OFFSETS], int tile_size);
    rbp_plan_t plan;
    int prefix;
    int work;
    int tiles;
    int quota;
    int cut;

    work = 0;
    foreach (counts[o]) work += counts[o];
    tiles = (work + tile_size - 1) / tile_size;
    if (tiles < 1) tiles = 1;
    quota = (work == 0) ? 0 : (work + tiles - 1) / tiles;

    plan = '0;
    plan.work_tiles = tiles[5:0];
    plan.quota = quota[11:0];
    plan.work = work[11:0];
    prefix = 0;
    for (int o = 0; o < OFFSETS; o++) begin
      prefix += counts[o];
      cut = (work == 0) ? 0 : prefix / quota;
      if (cut > tiles - 1) cut = tiles - 1;
      plan.cut_count[5*o +: 5] = cut[4:0];
    end
    return plan;
  endfunction

  // LAST_PLAN register layout
  function automatic bit [31:0] plan_word(rbp_plan_t plan);
    return {2'b00, plan.work, plan.quota, plan.work_tiles};
  endfunction

  function automatic string user_text(bit [166:0] user);
    return $sformatf("tile_first=%0d window_first=%0d n=%0d q=%0d W=%0d cuts=%035h",
                     user[0], user[1], user[7:2], user[19:8], user[31:20], user[166:32]);
  endfunction

  // EXPECTED OUTPUT OF ONE TILE
  class rbp_tile_expectation;
    rbp_cfg_t   cfg;
    bit [511:0] data[$];
    bit [166:0] user[$];
    bit         last[$];
    int         drops;
    rbp_plan_t  plan;
    bit [511:0] inputs[$];
    int         degree[$];        // row * SLOTS + slot, 0 for a null or dropped record
    int         window_rows;
  endclass

  function automatic rbp_tile_expectation expect_tile(bit [511:0] beats[$], rbp_cfg_t cfg, int sort_window);
    rbp_tile_expectation result;
    int counts[OFFSETS];
    int degree_count[SLOTS][512];
    bit kept[][SLOTS];
    int rows;
    int window_rows;

    result = new();
    result.cfg = cfg;
    result.drops = 0;
    rows = beats.size();
    window_rows = sort_window / SLOTS;
    kept = new[rows];
    foreach (counts[o]) counts[o] = 0;
    for (int s = 0; s < SLOTS; s++)
      for (int g = 0; g < 512; g++)
        degree_count[s][g] = 0;

    // checks and counts
    for (int r = 0; r < rows; r++) begin
      for (int s = 0; s < SLOTS; s++) begin
        bit [63:0] record;
        record = slot_of(beats[r], s);
        kept[r][s] = record_kept(record, s, cfg);
        if (record[63] && !kept[r][s]) result.drops++;
        if (kept[r][s]) begin
          counts[record[62:58]]++;
          degree_count[s][record[11:3]]++;
        end
      end
    end
    result.plan = make_plan(counts, int'(cfg.tile_size));
    result.inputs = beats;
    result.window_rows = window_rows;
    for (int r = 0; r < rows; r++)
      for (int s = 0; s < SLOTS; s++) begin
        int degree;
        degree = kept[r][s] ? degree_count[s][beats[r][64*s + 3 +: 9]] : 0;
        result.degree.push_back(degree > 255 ? 255 : degree);
      end

    // windows
    for (int first = 0; first < rows; first += window_rows) begin
      int length;
      bit [511:0] out_beats[];
      length = (rows - first < window_rows) ? rows - first : window_rows;
      out_beats = new[length];
      foreach (out_beats[j]) out_beats[j] = '0;

      for (int s = 0; s < SLOTS; s++) begin
        int order[$];
        int key[$];
        // stable insertion by (null, degree)
        for (int j = 0; j < length; j++) begin
          int this_key;
          int position;
          bit [63:0] record;
          record = slot_of(beats[first + j], s);
          if (kept[first + j][s]) begin
            this_key = degree_count[s][record[11:3]];
            if (this_key > 255) this_key = 255;
          end else begin
            this_key = 256;
          end
          position = key.size();
          while (position > 0 && key[position - 1] > this_key) position--;
          key.insert(position, this_key);
          order.insert(position, first + j);
        end
        for (int j = 0; j < length; j++)
          if (kept[order[j]][s])
            out_beats[j][64*s +: 64] = slot_of(beats[order[j]], s);
      end

      for (int j = 0; j < length; j++) begin
        bit [166:0] user;
        user = '0;
        user[0] = (first + j == 0);
        user[1] = (j == 0);
        if (first + j == 0) user[166:2] = result.plan;
        result.data.push_back(out_beats[j]);
        result.user.push_back(user);
        result.last.push_back(first + j == rows - 1);
      end
    end
    return result;
  endfunction

  // ONE TILE AWAITING OUTPUT
  // Every candidate is the tile under one configuration the core may hold at its first beat.
  class rbp_tile_candidates;
    rbp_tile_expectation options[$];
    int                  beats;
    longint              index;
  endclass

  // STREAM MODEL
  class rbp_reference;
    int                 sort_window;
    bit [511:0]         pending[$];
    rbp_cfg_t           pending_cfgs[$];
    rbp_tile_candidates expected[$];
    int                 position;
    bit                 tile_failed;
    longint             tiles_in;
    longint             drop_count;
    longint             overlong_count;
    longint             tile_count;
    bit [31:0]          last_plan;

    function new(int sort_window);
      this.sort_window = sort_window;
      clear();
    endfunction

    // Core reset clears the counters and discards every tile in flight.
    function void clear();
      pending.delete();
      pending_cfgs.delete();
      expected.delete();
      position = 0;
      tile_failed = 0;
      drop_count = 0;
      overlong_count = 0;
      tile_count = 0;
      last_plan = 0;
    endfunction

    function bit idle();
      return pending.size() == 0 && expected.size() == 0;
    endfunction

    // Returns an error text when no configuration can start the tile.
    function string accept_beat(bit [511:0] data, bit last, rbp_cfg_t cfgs[$], output bit tile_end, output bit overlong);
      tile_end = 0;
      overlong = 0;
      if (pending.size() == 0) begin
        pending_cfgs.delete();
        foreach (cfgs[i]) begin
          bit seen;
          seen = 0;
          foreach (pending_cfgs[k]) if (pending_cfgs[k] == cfgs[i]) seen = 1;
          if (cfgs[i].enable && !seen) pending_cfgs.push_back(cfgs[i]);
        end
        if (pending_cfgs.size() == 0)
          return "first beat of a tile accepted while every configuration the core may hold has ENABLE 0";
      end
      pending.push_back(data);
      if (last || pending.size() == TILE_BEATS) begin
        rbp_tile_candidates tile;
        tile = new();
        tile.beats = pending.size();
        tile.index = tiles_in++;
        foreach (pending_cfgs[i]) tile.options.push_back(expect_tile(pending, pending_cfgs[i], sort_window));
        expected.push_back(tile);
        tile_end = 1;
        if (!last) begin
          overlong = 1;
          overlong_count++;
        end
        pending.delete();
      end
      return "";
    endfunction

    // Drops the candidates that disagree with the beat. Returns an error text when none is left.
    function string check_beat(bit [511:0] data, bit [166:0] user, bit last);
      rbp_tile_candidates tile;
      rbp_tile_expectation first;
      rbp_tile_expectation kept_options[$];
      rbp_tile_expectation data_options[$];
      string text;

      if (expected.size() == 0)
        return $sformatf("output beat with no tile expected (%s last=%0d)", user_text(user), last);
      tile = expected[0];
      first = tile.options[0];
      foreach (tile.options[i]) begin
        rbp_tile_expectation option;
        option = tile.options[i];
        if (option.data[position] == data && option.last[position] == last) begin
          if (option.user[position] == user) kept_options.push_back(option);
          else data_options.push_back(option);
        end
      end

      text = "";
      if (kept_options.size() == 0 && !tile_failed) begin
        text = $sformatf("tile %0d beat %0d of %0d differs from the model (%0d configurations tried, first %s)",
                         tile.index, position, tile.beats, tile.options.size(), cfg_text(first.cfg));
        if (first.user[position] != user)
          text = {text, $sformatf("\n    tuser expected %s\n    tuser seen     %s", user_text(first.user[position]), user_text(user))};
        if (first.last[position] != last)
          text = {text, $sformatf("\n    tlast expected %0d seen %0d", first.last[position], last)};
        for (int s = 0; s < SLOTS; s++)
          if (first.data[position][64*s +: 64] != data[64*s +: 64]) begin
            int start;
            text = {text, $sformatf("\n    slot %0d expected %016h seen %016h, window input (row record degree):", s,
                                    first.data[position][64*s +: 64], data[64*s +: 64])};
            start = position - position % first.window_rows;
            for (int r = start; r < start + first.window_rows && r < tile.beats; r++)
              text = {text, $sformatf(" %0d %016h %0d", r, first.inputs[r][64*s +: 64], first.degree[r * SLOTS + s])};
          end
      end

      // After a mismatch the records alone still narrow the configurations,
      // so that the drop count follows the one the tile used.
      if (kept_options.size() == 0) begin
        tile_failed = 1;
        if (data_options.size() > 0) tile.options = data_options;
      end else begin
        tile.options = kept_options;
      end
      if (position == 0) last_plan = plan_word(tile.options[0].plan);

      position++;
      if (last || position == tile.beats) begin
        drop_count += tile.options[0].drops;
        tile_count++;
        expected.pop_front();
        position = 0;
        tile_failed = 0;
      end
      return text;
    endfunction
  endclass

endpackage
