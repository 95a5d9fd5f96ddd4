--- a/tb/forestay_rbp_tb.sv
+++ b/tb/forestay_rbp_tb.sv
@@ -925,8 +925,9 @@
     ahb_read_unchecked(OVERLONG_COUNT, value, address_time);
     if (value != model.overlong_count[31:0]) fail($sformatf("OVERLONG_COUNT reads %0d, expected %0d", value, model.overlong_count));
     ahb_read_unchecked(IN_STALL_COUNT, value, address_time);
-    if (value < in_stall_late[31:0] || value > in_stall_all[31:0])
-      fail($sformatf("IN_STALL_COUNT reads %0d, expected %0d to %0d", value, in_stall_late, in_stall_all));
+    if (value != in_stall_late[31:0])
+      fail($sformatf("IN_STALL_COUNT reads %0d, expected %0d, the stall cycles from the synchronizer's release on (%0d with the three edges before it)",
+                     value, in_stall_late, in_stall_all));
     ahb_read_unchecked(OUT_STALL_COUNT, value, address_time);
     if (value != out_stall[31:0]) fail($sformatf("OUT_STALL_COUNT reads %0d, expected %0d", value, out_stall));
     ahb_read_unchecked(TILE_COUNT, value, address_time);
@@ -1250,6 +1251,399 @@
     push_random_tile(TILE_BEATS, 60, 512);
   endtask
 
+  // RESERVED INPUT INDEX
+  localparam int RECORD_KEPT = 0;
+  localparam int RECORD_RESERVED = 1;
+  localparam int RECORD_OFFSET_HIGH = 2;
+  localparam int RECORD_MASKED = 3;
+  localparam int RECORD_WRONG_BANK = 4;
+  localparam int RECORD_RESERVED_OFFSET_HIGH = 5;
+  localparam int RECORD_RESERVED_MASKED = 6;
+  localparam int RECORD_RESERVED_WRONG_BANK = 7;
+  localparam int RECORD_RESERVED_MASKED_WRONG_BANK = 8;
+  localparam int RECORD_NULL = 9;
+  localparam int RECORD_NULL_RESERVED = 10;
+
+  localparam bit [31:0] RESERVED_TEST_MASK = 32'h07FF_FFFF & ~(32'h1 << 9) & ~(32'h1 << 21);
+
+  longint     stimulus_drops = 0;           // valid records that the stimulus means to be dropped
+  longint     stimulus_mark = 0;
+  bit         capture_on = 0;
+  bit [511:0] captured_data[$];
+  bit [166:0] captured_user[$];
+  bit         captured_last[$];
+
+  always @(posedge core_clk) begin : output_capture
+    if (capture_on && core_rst_n && m_axis_tvalid && m_axis_tready) begin
+      captured_data.push_back(m_axis_tdata);
+      captured_user.push_back(m_axis_tuser);
+      captured_last.push_back(m_axis_tlast);
+    end
+  end
+
+  function automatic int unmasked_offset();
+    int offset;
+    offset = random_range(0, 24);
+    if (offset >= 9) offset++;
+    if (offset >= 21) offset++;
+    return offset;
+  endfunction
+
+  // A quarter of the indices differ from the reserved one in a single bit.
+  function automatic int ordinary_index();
+    int index;
+    int bit_number;
+    if (chance(25)) begin
+      bit_number = random_range(0, 28);
+      return int'(RESERVED_INDEX ^ (29'h1 << bit_number));
+    end
+    index = int'(random_word() & 32'h1FFF_FFFF);
+    if (index == int'(RESERVED_INDEX)) index = 0;
+    return index;
+  endfunction
+
+  function automatic bit reserved_kind(int kind);
+    return kind inside {RECORD_RESERVED, RECORD_RESERVED_OFFSET_HIGH, RECORD_RESERVED_MASKED,
+                        RECORD_RESERVED_WRONG_BANK, RECORD_RESERVED_MASKED_WRONG_BANK, RECORD_NULL_RESERVED};
+  endfunction
+
+  // Adds to stimulus_drops every valid record that a check must drop, once.
+  function automatic bit [63:0] record_of_kind(int kind, int slot, int group);
+    int offset;
+    int index;
+    int bank;
+    int upper;
+    offset = unmasked_offset();
+    index = ordinary_index();
+    upper = random_range(0, 4095);
+    bank = slot;
+    if (kind inside {RECORD_OFFSET_HIGH, RECORD_RESERVED_OFFSET_HIGH}) offset = random_range(27, 31);
+    if (kind inside {RECORD_MASKED, RECORD_RESERVED_MASKED, RECORD_RESERVED_MASKED_WRONG_BANK})
+      offset = chance(50) ? 9 : 21;
+    if (kind inside {RECORD_WRONG_BANK, RECORD_RESERVED_WRONG_BANK, RECORD_RESERVED_MASKED_WRONG_BANK})
+      bank = (slot + random_range(1, 7)) % SLOTS;
+    if (reserved_kind(kind)) index = int'(RESERVED_INDEX);
+    if (kind == RECORD_NULL && chance(50)) return '0;
+    if (kind != RECORD_KEPT && kind != RECORD_NULL && kind != RECORD_NULL_RESERVED) stimulus_drops++;
+    return make_record(kind != RECORD_NULL && kind != RECORD_NULL_RESERVED, offset, index,
+                       (upper << 12) | (group << 3) | bank);
+  endfunction
+
+  function automatic int random_kind();
+    int draw;
+    draw = random_range(0, 99);
+    if (draw < 45) return RECORD_KEPT;
+    if (draw < 60) return RECORD_RESERVED;
+    if (draw < 72) return random_range(RECORD_OFFSET_HIGH, RECORD_WRONG_BANK);
+    if (draw < 84) return random_range(RECORD_RESERVED_OFFSET_HIGH, RECORD_RESERVED_MASKED_WRONG_BANK);
+    if (draw < 92) return RECORD_NULL;
+    return RECORD_NULL_RESERVED;
+  endfunction
+
+  // Every slot of the first, a middle and the last beat carries a reserved record.
+  function automatic void mixed_tile(ref bit [511:0] beats[$], input int length, input int group_span);
+    beats.delete();
+    for (int r = 0; r < length; r++) begin
+      bit [511:0] beat;
+      bit marked;
+      marked = (r == 0 || r == length / 2 || r == length - 1);
+      for (int s = 0; s < SLOTS; s++) begin
+        int kind;
+        int group;
+        kind = marked ? RECORD_RESERVED : random_kind();
+        group = random_range(0, group_span - 1);
+        beat[64*s +: 64] = record_of_kind(kind, s, group);
+      end
+      beats.push_back(beat);
+    end
+  endfunction
+
+  // The tile with each record that only the reserved index drops made null, and with the
+  // reserved index taken off each record that another check drops as well. Returns the
+  // number of records made null.
+  function automatic int reserved_twin(bit [511:0] beats[$], ref bit [511:0] twin[$]);
+    int removed;
+    removed = 0;
+    twin = beats;
+    foreach (twin[r])
+      for (int s = 0; s < SLOTS; s++) begin
+        bit [63:0] record;
+        bit other;
+        record = twin[r][64*s +: 64];
+        if (record[63] && record[57:29] == RESERVED_INDEX) begin
+          other = record[62:58] > 26 || !RESERVED_TEST_MASK[record[62:58]] || record[2:0] != s[2:0];
+          if (other) begin
+            record[57:29] = 29'h0ABC_DEF;
+          end else begin
+            record = '0;
+            removed++;
+          end
+          twin[r][64*s +: 64] = record;
+        end
+      end
+    return removed;
+  endfunction
+
+  // Runs one tile through an empty block and reads DROP_COUNT and LAST_PLAN around it.
+  // The tile must drop the records that the stimulus counted since the previous run.
+  task automatic run_alone(bit [511:0] beats[$], bit with_last, string what, output bit [31:0] plan);
+    bit [31:0] drops_before;
+    bit [31:0] drops;
+    longint    expected;
+    realtime   address_time;
+    expected = stimulus_drops - stimulus_mark;
+    stimulus_mark = stimulus_drops;
+    wait_drain();
+    wait_hclk(SNAPSHOT_AGE_HCLK + 4);
+    ahb_read_unchecked(DROP_COUNT, drops_before, address_time);
+    captured_data.delete();
+    captured_user.delete();
+    captured_last.delete();
+    push_tile(beats, with_last);
+    wait_drain();
+    if (captured_data.size() != beats.size())
+      fail($sformatf("%s: %0d output beats, expected %0d", what, captured_data.size(), beats.size()));
+    wait_hclk(SNAPSHOT_AGE_HCLK + 4);
+    ahb_read_unchecked(DROP_COUNT, drops, address_time);
+    ahb_read_unchecked(LAST_PLAN, plan, address_time);
+    if (drops - drops_before != expected[31:0])
+      fail($sformatf("%s: DROP_COUNT went from %0d to %0d, expected %0d drops", what, drops_before, drops, expected));
+  endtask
+
+  task automatic check_stimulus_drops();
+    bit [31:0] drops;
+    realtime   address_time;
+    wait_drain();
+    wait_hclk(SNAPSHOT_AGE_HCLK + 4);
+    ahb_read_unchecked(DROP_COUNT, drops, address_time);
+    if (drops != stimulus_drops[31:0]) fail($sformatf("DROP_COUNT reads %0d, the stimulus holds %0d drops", drops, stimulus_drops));
+  endtask
+
+  // A reserved record must leave the block as the same tile with that record null would.
+  task automatic run_with_twin(bit [511:0] beats[$], bit with_last, string what);
+    bit [511:0] twin[$];
+    bit [511:0] data[$];
+    bit [166:0] user[$];
+    bit         last[$];
+    bit [31:0]  plan;
+    bit [31:0]  twin_plan;
+    longint     tile_drops;
+    int         removed;
+
+    tile_drops = stimulus_drops - stimulus_mark;
+    removed = reserved_twin(beats, twin);
+    if (removed == 0) fail($sformatf("%s: the stimulus holds no record that only the reserved index drops", what));
+    run_alone(beats, with_last, what, plan);
+    data = captured_data;
+    user = captured_user;
+    last = captured_last;
+
+    stimulus_drops += tile_drops - removed;
+    run_alone(twin, with_last, {what, " without reserved records"}, twin_plan);
+    if (twin_plan != plan)
+      fail($sformatf("%s: LAST_PLAN reads %08h, and %08h with the reserved records made null", what, plan, twin_plan));
+    if (captured_data.size() == data.size())
+      foreach (data[j])
+        if (captured_data[j] != data[j] || captured_user[j] != user[j] || captured_last[j] != last[j]) begin
+          fail($sformatf("%s: output beat %0d differs once the reserved records are made null\n    tuser %s\n    tuser %s",
+                         what, j, user_text(user[j]), user_text(captured_user[j])));
+          break;
+        end
+  endtask
+
+  function automatic void reserved_model_check();
+    bit [511:0] beats[$];
+    rbp_tile_expectation result;
+    rbp_cfg_t cfg;
+
+    beats.push_back('0);
+    beats[0][64*3 +: 64] = make_record(1, 5, int'(RESERVED_INDEX), (6 << 3) | 3);
+    cfg = RESET_CFG;
+    result = expect_tile(beats, cfg, SORT_WINDOW);
+    if (result.drops != 1 || result.data[0] != 0 || result.plan.work != 0 || result.plan.quota != 0 ||
+        result.plan.work_tiles != 1 || result.plan.cut_count != 0)
+      fail($sformatf("reference model keeps a reserved record: drops %0d, %s", result.drops, user_text(result.user[0])));
+
+    for (int b = 0; b < 29; b++) begin
+      bit [63:0] record;
+      record = make_record(1, 5, int'(RESERVED_INDEX ^ (29'h1 << b)), (6 << 3) | 3);
+      if (!record_kept(record, 3, cfg)) fail($sformatf("reference model drops IN_INDEX %07h", record[57:29]));
+    end
+  endfunction
+
+  task automatic test_reserved();
+    bit [511:0] beats[$];
+    bit [31:0]  plan;
+    longint     stalls_before;
+    int         first_tile;
+    int         kinds[SLOTS];
+    int         twin_lengths[$] = '{1, 2, 9, 37, TILE_BEATS};
+
+    reserved_model_check();
+    capture_on = 1;
+    write_config(OFFSET_MASK, RESERVED_TEST_MASK);
+    write_config(TILE_SIZE, 64);
+    wait_config_settled();
+    sink_mode = SINK_READY;
+    source_gap_percent = 0;
+
+    // one reserved record in slot 3
+    beats.delete();
+    beats.push_back('0);
+    beats[0][64*3 +: 64] = make_record(1, 5, int'(RESERVED_INDEX), (6 << 3) | 3);
+    stimulus_drops++;
+    run_alone(beats, 1, "one reserved record", plan);
+    if (captured_data.size() == 1) begin
+      if (captured_data[0] != 0) fail($sformatf("one reserved record: output beat %h, expected zeros", captured_data[0]));
+      if (captured_user[0] != 167'h7 || !captured_last[0])
+        fail($sformatf("one reserved record: %s last %0d, expected n=1 q=0 W=0 and no cuts", user_text(captured_user[0]),
+                       captured_last[0]));
+    end
+    if (plan != 32'h0000_0001) fail($sformatf("one reserved record: LAST_PLAN reads %08h, expected 00000001", plan));
+
+    // a reserved record in each slot among kept ones
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      beats.delete();
+      beats.push_back('0);
+      for (int s = 0; s < SLOTS; s++)
+        beats[0][64*s +: 64] = record_of_kind(s == slot ? RECORD_RESERVED : RECORD_KEPT, s, random_range(0, 7));
+      run_alone(beats, 1, $sformatf("reserved record in slot %0d", slot), plan);
+      if (captured_data.size() == 1)
+        for (int s = 0; s < SLOTS; s++)
+          if (captured_data[0][64*s +: 64] != (s == slot ? 64'h0 : beats[0][64*s +: 64]))
+            fail($sformatf("reserved record in slot %0d: slot %0d leaves as %016h", slot, s, captured_data[0][64*s +: 64]));
+      if (plan != {2'b00, 12'd7, 12'd7, 6'd1})
+        fail($sformatf("reserved record in slot %0d: LAST_PLAN reads %08h, expected W=7 q=7 n=1", slot, plan));
+    end
+
+    // reserved records in all eight slots
+    beats.delete();
+    beats.push_back('0);
+    for (int s = 0; s < SLOTS; s++) beats[0][64*s +: 64] = record_of_kind(RECORD_RESERVED, s, s);
+    run_alone(beats, 1, "eight reserved records", plan);
+    if (captured_data.size() == 1 && captured_data[0] != 0) fail("eight reserved records: output beat not zero");
+    if (plan != 32'h0000_0001) fail($sformatf("eight reserved records: LAST_PLAN reads %08h, expected 00000001", plan));
+
+    // reserved records that fail another check too, one a tile, then all in one
+    for (int kind = RECORD_RESERVED_OFFSET_HIGH; kind <= RECORD_RESERVED_MASKED_WRONG_BANK; kind++) begin
+      int slot;
+      slot = (kind * 3) % SLOTS;
+      beats.delete();
+      beats.push_back('0);
+      beats[0][64*slot +: 64] = record_of_kind(kind, slot, 1);
+      run_alone(beats, 1, $sformatf("reserved record of kind %0d in slot %0d", kind, slot), plan);
+      if (plan != 32'h0000_0001) fail($sformatf("reserved record of kind %0d: LAST_PLAN reads %08h", kind, plan));
+    end
+    kinds = '{RECORD_RESERVED_OFFSET_HIGH, RECORD_RESERVED_MASKED, RECORD_RESERVED_WRONG_BANK,
+              RECORD_RESERVED_MASKED_WRONG_BANK, RECORD_RESERVED, RECORD_KEPT, RECORD_NULL_RESERVED, RECORD_OFFSET_HIGH};
+    for (int rotate = 0; rotate < SLOTS; rotate += 3) begin
+      beats.delete();
+      beats.push_back('0);
+      for (int s = 0; s < SLOTS; s++) beats[0][64*s +: 64] = record_of_kind(kinds[(s + rotate) % SLOTS], s, 2);
+      run_alone(beats, 1, $sformatf("every kind of record, rotated by %0d", rotate), plan);
+      if (plan[29:18] != 1) fail($sformatf("every kind of record: LAST_PLAN reads %08h, expected W=1", plan));
+    end
+
+    // null records that carry the reserved index
+    beats.delete();
+    beats.push_back('0);
+    for (int s = 0; s < SLOTS; s++)
+      beats[0][64*s +: 64] = record_of_kind(s inside {0, 2, 5, 7} ? RECORD_NULL_RESERVED : RECORD_KEPT, s, 3);
+    run_alone(beats, 1, "null records with the reserved index", plan);
+    if (plan[29:18] != 4) fail($sformatf("null records with the reserved index: LAST_PLAN reads %08h, expected W=4", plan));
+    beats.delete();
+    for (int r = 0; r < 5; r++) begin
+      beats.push_back('0);
+      for (int s = 0; s < SLOTS; s++)
+        beats[r][64*s +: 64] = record_of_kind((r + s) % 3 == 0 ? RECORD_NULL : RECORD_NULL_RESERVED, s, 0);
+    end
+    run_alone(beats, 1, "null records only", plan);
+    if (plan != 32'h0000_0001) fail($sformatf("null records only: LAST_PLAN reads %08h, expected 00000001", plan));
+
+    // IN_INDEX one bit short of the reserved index, in every slot
+    beats.delete();
+    for (int b = 0; b < 29; b++) begin
+      beats.push_back('0);
+      for (int s = 0; s < SLOTS; s++)
+        beats[b][64*s +: 64] = make_record(1, unmasked_offset(), int'(RESERVED_INDEX ^ (29'h1 << b)), ((b % 8) << 3) | s);
+    end
+    run_alone(beats, 1, "indices one bit short of the reserved index", plan);
+    if (plan[29:18] != 29 * SLOTS)
+      fail($sformatf("indices one bit short of the reserved index: LAST_PLAN reads %08h, expected W=%0d", plan, 29 * SLOTS));
+
+    // Reserved records share a voxel with the first record of each slot. Counted as degree,
+    // they would move that record behind the second one of the window.
+    beats.delete();
+    for (int r = 0; r < 8; r++) beats.push_back('0);
+    for (int s = 0; s < SLOTS; s++) begin
+      beats[0][64*s +: 64] = make_record(1, 3, 100 + s, (1 << 3) | s);
+      beats[1][64*s +: 64] = make_record(1, 4, 200 + s, (2 << 3) | s);
+      beats[4][64*s +: 64] = make_record(1, 6, int'(RESERVED_INDEX), (1 << 3) | s);
+      beats[5][64*s +: 64] = make_record(1, 7, int'(RESERVED_INDEX), (1 << 3) | s);
+    end
+    stimulus_drops += 2 * SLOTS;
+    run_alone(beats, 1, "reserved records on a kept voxel", plan);
+    if (captured_data.size() == 8 && (captured_data[0] != beats[0] || captured_data[1] != beats[1]))
+      fail("reserved records on a kept voxel: the first window is reordered, so they were counted as degree");
+    if (plan != {2'b00, 12'd16, 12'd16, 6'd1})
+      fail($sformatf("reserved records on a kept voxel: LAST_PLAN reads %08h, expected W=16 q=16 n=1", plan));
+
+    // the first, a middle and the last beat, with and without the reserved records
+    foreach (twin_lengths[i]) begin
+      mixed_tile(beats, twin_lengths[i], 4);
+      run_with_twin(beats, 1, $sformatf("mixed tile of length %0d", twin_lengths[i]));
+    end
+    mixed_tile(beats, TILE_BEATS, 8);
+    run_with_twin(beats, 0, "overlong mixed tile");
+
+    // a one-beat tile right behind an overlong one
+    wait_drain();
+    mixed_tile(beats, TILE_BEATS, 16);
+    push_tile(beats, 0);
+    mixed_tile(beats, 1, 4);
+    push_tile(beats);
+    mixed_tile(beats, 2, 4);
+    push_tile(beats);
+    wait_drain();
+    check_counters_quiet();
+    check_stimulus_drops();
+
+    // full tiles back to back keep one tile in 256 cycles
+    stalls_before = in_stall_all;
+    first_tile = first_out_cycle.size();
+    for (int t = 0; t < 6; t++) begin
+      mixed_tile(beats, TILE_BEATS, 48);
+      push_tile(beats);
+    end
+    wait_drain();
+    if (in_stall_all != stalls_before)
+      fail($sformatf("s_axis_tready was low in %0d cycles of back-to-back full tiles", in_stall_all - stalls_before));
+    for (int i = first_tile + 3; i < first_out_cycle.size(); i++)
+      if (first_out_cycle[i] - first_out_cycle[i - 1] != TILE_BEATS)
+        fail($sformatf("full tiles %0d and %0d start %0d cycles apart, expected %0d", i - 1, i,
+                       first_out_cycle[i] - first_out_cycle[i - 1], TILE_BEATS));
+
+    // back-pressure and gaps
+    sink_mode = SINK_STALLS;
+    sink_stall_length = 30;
+    sink_stall_per_mille = 8;
+    source_gap_percent = 10;
+    for (int t = 0; t < 8; t++) begin
+      mixed_tile(beats, short_length(), 8);
+      push_tile(beats);
+    end
+    mixed_tile(beats, TILE_BEATS, 8);
+    push_tile(beats, 0);
+    mixed_tile(beats, 1, 8);
+    push_tile(beats);
+    wait_drain();
+    sink_mode = SINK_READY;
+    source_gap_percent = 0;
+    check_counters_quiet();
+    check_stimulus_drops();
+    capture_on = 0;
+  endtask
+
   // TILE LENGTHS
   task automatic test_tiles();
     int lengths[$] = '{256, 64, 256, 1, 256, 8, 8, 8, 256, 2, 3, 5, 4, 256, 7, 7, 256};
@@ -1486,6 +1880,27 @@
       check_config_registers();
     end
 
+    // A beat waits through a core reset and its release. The synchronizer
+    // holds the core in reset up to the third core_clk edge after core_rst_n
+    // rises, so IN_STALL_COUNT takes the waiting cycles from there on and
+    // none of the three before.
+    sink_mode = SINK_READY;
+    wait_drain();
+    fork
+      core_reset_pulse(16);
+      begin
+        wait (!core_rst_n);
+        push_random_tile(4);
+      end
+    join
+    wait_config_settled();
+    wait_drain();
+    if (in_stall_all - in_stall_late != 3)
+      fail($sformatf("the waiting beat stalled in %0d of the three edges before the release, expected 3",
+                     in_stall_all - in_stall_late));
+    if (in_stall_late == 0) fail("the waiting beat was taken at once after the release");
+    check_counters_quiet();
+
     // Test mode inside a core reset, which takes the reset straight from the
     // port while the ports must stay as the reset sets them. test_mode falls
     // again before the reset ends, because every gated register loads in
@@ -1514,6 +1929,32 @@
     end
   endtask
 
+  // TILE_COUNT PAST 16 BITS
+  // One-beat tiles of null records, fed a few at a time, until TILE_COUNT
+  // has carried into its upper half.
+  task automatic tile_count_carry(longint tiles);
+    longint target;
+    bit [511:0] beats[$];
+    sink_mode = SINK_READY;
+    source_gap_percent = 0;
+    beats.push_back('0);
+    target = model.tiles_in + tiles;
+    while (model.tiles_in + source_queue.size() < target) begin
+      if (source_queue.size() < 8) push_tile(beats);
+      else @(posedge core_clk);
+    end
+    wait_drain(4000000);
+    check_counters_quiet();
+  endtask
+
+  // Not in the sign-off list, since it runs for about 1.5 million core cycles.
+  task automatic test_tile_count();
+    longint start_cycle;
+    start_cycle = core_cycle;
+    tile_count_carry(65540);
+    $display("TILE_COUNT carry: %0d tiles in %0d cycles", model.tile_count, core_cycle - start_cycle);
+  endtask
+
   // REGISTER-FILE RESET
   task automatic test_ahb_reset();
     ahb_op_t ops[$];
@@ -1732,6 +2173,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
+    if (test_name == "tile_count") limit_ns = 1500000;
     void'($value$plusargs("limit_ns=%d", limit_ns));
     debug = $test$plusargs("debug");
     void'($value$plusargs("error_limit=%d", error_limit));
@@ -1760,6 +2202,8 @@
       "core_reset": test_core_reset();
       "ahb_reset": test_ahb_reset();
       "both_resets": test_both_resets();
+      "reserved": test_reserved();
+      "tile_count": test_tile_count();
       default: fail({"unknown test ", test_name});
     endcase
 
