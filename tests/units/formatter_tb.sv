`timescale 1ns/1ps

module formatter_bench #(
    parameter int ROWS = 2,
    parameter int CREDITS = 13
);

    localparam int ROW_BITS = (ROWS == 4) ? 2 : 1;
    localparam int TILE_BEATS = 256;
    localparam int STALL_LIMIT = 4000;

    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LONG_STALLS = 2;
    localparam int READY_SINGLE_STALLS = 3;
    localparam int READY_TOGGLE = 4;

    // DUT
    logic                clk = 1'b0;
    logic                rst_n = 1'b0;
    logic                head_valid = 1'b0;
    logic [ROW_BITS+1:0] head_meta = '0;
    wire                 pop;
    wire  [ROW_BITS-1:0] beat;
    logic [511:0]        beat_records = '0;
    logic                plan_valid = 1'b0;
    logic [164:0]        plan_data = '0;
    wire                 plan_taken;
    wire                 credit_return;
    wire  [511:0]        m_axis_tdata;
    wire                 m_axis_tvalid;
    logic                m_axis_tready = 1'b0;
    wire                 m_axis_tlast;
    wire  [166:0]        m_axis_tuser;

    rbp_output_formatter #(
        .ROW_BITS (ROW_BITS)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .head_valid    (head_valid),
        .head_meta     (head_meta),
        .pop           (pop),
        .beat          (beat),
        .beat_records  (beat_records),
        .plan_valid    (plan_valid),
        .plan_data     (plan_data),
        .plan_taken    (plan_taken),
        .credit_return (credit_return),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser)
    );

    always #0.3448 clk = ~clk;

    // FAILURES
    int errors = 0;
    int cycle = 0;

    function automatic void fail(string check, string text);
        errors++;
        if (errors <= 10)
            $display("BENCH FAIL %s: %s (cycle %0d)", check, text, cycle);
    endfunction

    // BEAT CONTENTS
    // Every beat of every window has data of its own, and a repeated, lost or
    // misplaced beat shows in the data alone.
    logic [63:0] salt;

    function automatic logic [511:0] beat_data(int window, int row);
        logic [63:0] x;
        logic [511:0] data;
        x = salt ^ {32'(window), 32'(row)};
        for (int k = 0; k < 8; k++) begin
            x = x * 64'h9E37_79B9_7F4A_7C15 + 64'(k + 1);
            x = x ^ (x >> 29);
            data[64*k +: 64] = x;
        end
        return data;
    endfunction

    function automatic logic [511:0] junk();
        logic [511:0] data;
        for (int k = 0; k < 16; k++)
            data[32*k +: 32] = $urandom();
        return data;
    endfunction

    function automatic logic [164:0] random_plan();
        return {junk(), junk()};
    endfunction

    function automatic bit chance(int percent);
        return $urandom_range(99, 0) < percent;
    endfunction

    // WINDOWS TO SEND
    typedef struct {
        int  id;
        int  tile;
        int  rows;
        bit  tile_first;
        bit  tile_last;
    } window_t;

    typedef struct {
        logic [511:0] data;
        logic [166:0] user;
        bit           last;
        bit           window_last;
        int           tile;
    } beat_t;

    window_t      pending[$];
    window_t      queue[$];
    beat_t        expected[$];
    logic [164:0] plans[$];
    logic [164:0] plan_fifo[$];
    int           tile_beats[$];
    int           window_count = 0;

    function automatic void add_tile(int beats);
        int tile;
        tile = plans.size();
        plans.push_back(random_plan());
        tile_beats.push_back(beats);
        for (int first = 0; first < beats; first += ROWS) begin
            window_t w;
            w.id = window_count++;
            w.tile = tile;
            w.rows = (beats - first < ROWS) ? beats - first : ROWS;
            w.tile_first = (first == 0);
            w.tile_last = (first + w.rows == beats);
            pending.push_back(w);
        end
    endfunction

    function automatic int random_length();
        case ($urandom_range(9, 0))
            0: return 1;
            1: return 1 + $urandom_range(ROWS, 0);
            2: return 2 * ROWS + 1;
            3: return TILE_BEATS;
            4: return TILE_BEATS - 1;
            5: return 1 + $urandom_range(15, 0);
            default: return 1 + $urandom_range(TILE_BEATS - 1, 0);
        endcase
    endfunction

    // RUN STATE
    int  ready_mode = READY_HIGH;
    int  ready_percent = 100;
    int  producer_percent = 100;
    int  stall_left = 0;
    bit  exact_credit = 1'b1;

    int  store [CREDITS];
    int  write_pointer = 0;
    int  read_pointer = 0;
    int  credits_free = CREDITS;
    int  crossbar_slot = 0;
    int  crossbar_beat = 0;
    logic [ROW_BITS+1:0] stale_meta = '0;

    int  windows_pushed = 0;
    int  windows_popped = 0;
    int  windows_shown = 0;
    int  credits_back = 0;
    int  plans_taken = 0;
    int  beats_out = 0;
    int  last_progress = 0;

    bit           held = 1'b0;
    logic [511:0] held_data;
    logic [166:0] held_user;
    logic         held_last;

    // Beat rate of the phase, counted over accepted beats.
    int  phase_first_fire = -1;
    int  phase_last_fire = -1;
    int  phase_fires = 0;
    int  tile_start_cycle [$];
    int  tile_start_beats [$];

    function automatic bit next_ready();
        case (ready_mode)
            READY_HIGH: return 1'b1;
            READY_RANDOM: return chance(ready_percent);
            READY_LONG_STALLS: begin
                if (stall_left == 0 && chance(3))
                    stall_left = 20 + $urandom_range(130, 0);
                if (stall_left > 0) begin
                    stall_left--;
                    return 1'b0;
                end
                return 1'b1;
            end
            READY_SINGLE_STALLS: return !m_axis_tready || !chance(25);
            default: return !m_axis_tready;
        endcase
    endfunction

    function automatic void push_window();
        window_t w;
        w = pending.pop_front();
        store[write_pointer] = w.id;
        write_pointer = (write_pointer + 1) % CREDITS;
        queue.push_back(w);
        credits_free--;
        windows_pushed++;
        if (w.tile_first)
            plan_fifo.push_back(plans[w.tile]);
        for (int row = 0; row < w.rows; row++) begin
            beat_t b;
            b.data = beat_data(w.id, row);
            b.user = '0;
            b.user[0] = w.tile_first && row == 0;
            b.user[1] = (row == 0);
            if (w.tile_first && row == 0)
                b.user[166:2] = plans[w.tile];
            b.last = w.tile_last && row == w.rows - 1;
            b.window_last = (row == w.rows - 1);
            b.tile = w.tile;
            expected.push_back(b);
        end
    endfunction

    // OUTPUT CHECKS
    task automatic check_output();
        bit fire;
        fire = m_axis_tvalid && m_axis_tready;

        if ($isunknown(m_axis_tvalid) || $isunknown(pop) || $isunknown(plan_taken) || $isunknown(credit_return)) begin
            fail("unknown", $sformatf("tvalid %b pop %b plan_taken %b credit_return %b",
                                      m_axis_tvalid, pop, plan_taken, credit_return));
            return;
        end
        if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
            fail("unknown", "unknown bits in a valid beat");

        if (held) begin
            if (!m_axis_tvalid)
                fail("stability", "tvalid fell while tready was low");
            else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last)
                fail("stability", "beat changed while tready was low");
        end

        if (m_axis_tvalid && !held && expected.size() > 0 && expected[0].window_last)
            windows_shown++;

        if (fire) begin
            if (expected.size() == 0) begin
                fail("order", "beat accepted with none expected");
            end else begin
                beat_t b;
                b = expected.pop_front();
                if (m_axis_tdata !== b.data)
                    fail("order", $sformatf("beat %0d of tile %0d: data differs (lost, repeated or reordered beat)",
                                            beats_out, b.tile));
                if (m_axis_tuser[1:0] !== b.user[1:0])
                    fail("tuser", $sformatf("beat %0d: TILE_FIRST, WINDOW_FIRST %b, expected %b",
                                            beats_out, m_axis_tuser[1:0], b.user[1:0]));
                if (m_axis_tuser[166:2] !== b.user[166:2])
                    fail("tuser", $sformatf("beat %0d of tile %0d: plan fields %s", beats_out, b.tile,
                                            b.user[0] ? "differ from the tile's plan" : "nonzero after the first beat"));
                if (m_axis_tlast !== b.last)
                    fail("tlast", $sformatf("beat %0d of tile %0d: tlast %b, expected %b",
                                            beats_out, b.tile, m_axis_tlast, b.last));
                if (b.user[0]) begin
                    tile_start_cycle.push_back(cycle);
                    tile_start_beats.push_back(tile_beats[b.tile]);
                end
            end
            beats_out++;
            last_progress = cycle;
            if (phase_first_fire < 0)
                phase_first_fire = cycle;
            phase_last_fire = cycle;
            phase_fires++;
        end

        held = m_axis_tvalid && !m_axis_tready;
        held_data = m_axis_tdata;
        held_user = m_axis_tuser;
        held_last = m_axis_tlast;
    endtask

    // SEQUENCER, PLAN AND CREDIT CHECKS
    task automatic check_sequencer(output bit popped);
        popped = 1'b0;
        if (pop) begin
            if (queue.size() == 0) begin
                fail("pop", "pop while head_valid was low");
            end else begin
                stale_meta = {queue[0].tile_first, queue[0].tile_last, ROW_BITS'(queue[0].rows - 1)};
                void'(queue.pop_front());
                windows_popped++;
                popped = 1'b1;
            end
        end

        if (plan_taken) begin
            if (plan_fifo.size() == 0)
                fail("plan", "plan_taken while plan_valid was low");
            else
                void'(plan_fifo.pop_front());
            plans_taken++;
        end

        if (credit_return) begin
            credits_back++;
            credits_free++;
            last_progress = cycle;
        end
        if (credits_free > CREDITS)
            fail("credit", $sformatf("%0d credits returned for %0d windows", credits_back, windows_pushed));
        if (credits_back > windows_popped)
            fail("credit", $sformatf("credit %0d returned before its window's last beat was issued", credits_back));
        if (credits_back < windows_shown)
            fail("credit", $sformatf("window %0d reached m_axis without its credit", windows_shown));
        if (exact_credit && credits_back != windows_shown)
            fail("credit", $sformatf("credit %0d returned %s the cycle its window's last beat reached m_axis",
                                     credits_back, (credits_back > windows_shown) ? "before" : "after"));
    endtask

    // ORDER QUEUE, CROSSBAR, PLANNER AND SINK MODELS
    // The crossbar registers the select of the head window and beat, and the
    // records follow one cycle later. They are read from the store in that
    // cycle, where a slot refilled after an early credit shows at once.
    always @(posedge clk) begin : models
        bit popped;
        if (!rst_n) begin
            m_axis_tready <= 1'b0;
            head_valid <= 1'b0;
            plan_valid <= 1'b0;
        end else begin
            cycle++;
            check_output();
            check_sequencer(popped);

            crossbar_slot = read_pointer;
            crossbar_beat = int'(beat);
            if (popped)
                read_pointer = (read_pointer + 1) % CREDITS;

            if (pending.size() > 0 && credits_free > 0 && chance(producer_percent))
                push_window();

            head_valid <= queue.size() > 0;
            if (queue.size() > 0)
                head_meta <= {queue[0].tile_first, queue[0].tile_last, ROW_BITS'(queue[0].rows - 1)};
            else
                head_meta <= stale_meta;
            plan_valid <= plan_fifo.size() > 0;
            plan_data <= (plan_fifo.size() > 0) ? plan_fifo[0] : random_plan();
            if (store[crossbar_slot] < 0 || $isunknown(beat))
                beat_records <= junk();
            else
                beat_records <= beat_data(store[crossbar_slot], crossbar_beat);
            m_axis_tready <= next_ready();

            if (cycle - last_progress > STALL_LIMIT && (expected.size() > 0 || credits_free != CREDITS)) begin
                fail("progress", $sformatf("nothing moved for %0d cycles, %0d beats and %0d credits outstanding",
                                           STALL_LIMIT, expected.size(), CREDITS - credits_free));
                last_progress = cycle;
            end
        end
    end

    // PHASES
    task automatic run_phase(string name, int mode, int percent, int producer, int tiles, bit full);
        int start;
        int limit;
        int beats;
        ready_mode = mode;
        ready_percent = percent;
        producer_percent = producer;
        exact_credit = (mode == READY_HIGH);
        phase_first_fire = -1;
        phase_fires = 0;
        tile_start_cycle.delete();
        tile_start_beats.delete();
        beats = 0;
        for (int t = 0; t < tiles; t++) begin
            int length;
            length = full ? TILE_BEATS : random_length();
            add_tile(length);
            beats += length;
        end
        start = cycle;
        limit = 40 * beats + 2000;
        while ((pending.size() > 0 || expected.size() > 0 || credits_free != CREDITS) && cycle - start < limit)
            @(posedge clk);
        if (cycle - start >= limit)
            fail("progress", $sformatf("phase %s not drained after %0d cycles", name, limit));

        // one beat every cycle while the east side is always ready
        if (mode == READY_HIGH && producer == 100) begin
            if (phase_last_fire - phase_first_fire + 1 != phase_fires)
                fail("rate", $sformatf("phase %s: %0d beats in %0d cycles", name, phase_fires,
                                       phase_last_fire - phase_first_fire + 1));
            for (int i = 1; i < tile_start_cycle.size(); i++)
                if (tile_start_beats[i - 1] == TILE_BEATS && tile_start_cycle[i] - tile_start_cycle[i - 1] != TILE_BEATS)
                    fail("rate", $sformatf("phase %s: full tile took %0d cycles", name,
                                           tile_start_cycle[i] - tile_start_cycle[i - 1]));
        end
        $display("phase %s: %0d tiles, %0d beats, %0d cycles", name, tiles, beats, cycle - start);
        ready_mode = READY_HIGH;
        repeat (4) @(posedge clk);
    endtask

    // MAIN
    int seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        salt = {$urandom(), $urandom()};
        foreach (store[k])
            store[k] = -1;

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        run_phase("full tiles", READY_HIGH, 100, 100, 5, 1'b1);
        run_phase("ready high", READY_HIGH, 100, 100, 12, 1'b0);
        run_phase("single stalls", READY_SINGLE_STALLS, 100, 100, 10, 1'b0);
        run_phase("long stalls", READY_LONG_STALLS, 100, 100, 10, 1'b0);
        run_phase("toggle", READY_TOGGLE, 100, 100, 6, 1'b0);
        run_phase("random", READY_RANDOM, 60, 70, 12, 1'b0);
        run_phase("sparse queue", READY_HIGH, 100, 30, 8, 1'b0);
        run_phase("stalled full", READY_LONG_STALLS, 100, 100, 3, 1'b1);

        if (windows_popped != window_count || credits_back != window_count)
            fail("credit", $sformatf("%0d windows, %0d popped, %0d credits returned", window_count, windows_popped, credits_back));
        if (plans_taken != plans.size())
            fail("plan", $sformatf("%0d tiles, %0d plans taken", plans.size(), plans_taken));
        $display("rows %0d, tiles %0d, windows %0d, beats %0d, credits %0d", ROWS, plans.size(), window_count,
                 beats_out, credits_back);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule

module formatter_tb;
    formatter_bench #(.ROWS(2), .CREDITS(13)) bench ();
endmodule

module formatter_32_tb;
    formatter_bench #(.ROWS(4), .CREDITS(10)) bench ();
endmodule
