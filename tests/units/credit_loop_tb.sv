`timescale 1ns/1ps

module credit_loop_bench #(
    parameter int SORT_WINDOW = 16
);

    // STAGES AND CREDIT LOOP
    // A credit is out from the cycle in which the readout tests it to the
    // cycle after its window's last beat enters the output register.
    localparam int ROWS = SORT_WINDOW / 8;
    localparam int ORDER = $clog2(SORT_WINDOW);
    localparam int NETWORK_LEVELS = ORDER * (ORDER + 1) / 2;
    localparam int CREDIT_TEST_CYCLES = 1;
    localparam int READ_CYCLES = 2;
    localparam int LOOKUP_CYCLES = 2;
    localparam int FILL_CYCLES = ROWS;
    localparam int RANK_CYCLES = 2;
    localparam int QUEUE_CYCLES = 1;
    localparam int SELECT_CYCLES = 1;
    localparam int OUTPUT_CYCLES = 1;
    localparam int CREDIT_RETURN_CYCLES = 1;
    localparam int LOOP = CREDIT_TEST_CYCLES + READ_CYCLES + LOOKUP_CYCLES + FILL_CYCLES + NETWORK_LEVELS
                        + RANK_CYCLES + QUEUE_CYCLES + SELECT_CYCLES + OUTPUT_CYCLES + (ROWS - 1)
                        + CREDIT_RETURN_CYCLES;
    localparam int CREDITS = (LOOP + ROWS - 1) / ROWS + 1;
    localparam int FIRST_ROW_DELAY = READ_CYCLES + LOOKUP_CYCLES;

    localparam int TILE_BEATS = 256;
    localparam int STALL_LIMIT = 4000;

    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_LONG_STALLS = 2;
    localparam int READY_SINGLE_STALLS = 3;
    localparam int READY_LOW = 4;

    // DUT
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    wire          window_credit;
    logic         window_issue = 1'b0;
    logic         row_valid = 1'b0;
    logic [511:0] row_records = '0;
    logic [63:0]  row_degrees = '0;
    logic         row_window_last = 1'b0;
    logic         row_tile_first = 1'b0;
    logic         row_tile_last = 1'b0;
    logic         plan_valid = 1'b0;
    logic [164:0] plan_data = '0;
    wire          plan_taken;
    wire  [511:0] m_axis_tdata;
    wire          m_axis_tvalid;
    logic         m_axis_tready = 1'b0;
    wire          m_axis_tlast;
    wire  [166:0] m_axis_tuser;

    rbp_sorter #(
        .SORT_WINDOW          (SORT_WINDOW),
        .FILL_CYCLES          (FILL_CYCLES),
        .NETWORK_LEVELS       (NETWORK_LEVELS),
        .RANK_CYCLES          (RANK_CYCLES),
        .QUEUE_CYCLES         (QUEUE_CYCLES),
        .SELECT_CYCLES        (SELECT_CYCLES),
        .OUTPUT_CYCLES        (OUTPUT_CYCLES),
        .CREDIT_RETURN_CYCLES (CREDIT_RETURN_CYCLES),
        .CREDITS              (CREDITS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .window_credit   (window_credit),
        .window_issue    (window_issue),
        .row_valid       (row_valid),
        .row_records     (row_records),
        .row_degrees     (row_degrees),
        .row_window_last (row_window_last),
        .row_tile_first  (row_tile_first),
        .row_tile_last   (row_tile_last),
        .plan_valid      (plan_valid),
        .plan_data       (plan_data),
        .plan_taken      (plan_taken),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tuser    (m_axis_tuser)
    );

    // The credit return is taken at the formatter's port, whose name and
    // timing stay fixed while the sorter around it changes.
    wire credit_return = dut.u_formatter.credit_return;

    always #0.3448 clk = ~clk;

    // FAILURES
    int errors = 0;
    int cycle = 0;

    function automatic void fail(string check, string text);
        errors++;
        if (errors <= 10)
            $display("BENCH FAIL %s: %s (cycle %0d)", check, text, cycle);
    endfunction

    // ROW CONTENTS
    logic [63:0] salt;

    function automatic logic [511:0] row_data(int window, int row);
        logic [63:0] x;
        logic [511:0] data;
        x = salt ^ {32'(window), 32'(row)};
        for (int k = 0; k < 8; k++) begin
            x = x * 64'h9E37_79B9_7F4A_7C15 + 64'(k + 1);
            x = x ^ (x >> 29);
            data[64*k +: 64] = {1'b1, x[62:0]};
        end
        return data;
    endfunction

    function automatic logic [511:0] junk();
        logic [511:0] data;
        for (int k = 0; k < 16; k++)
            data[32*k +: 32] = $urandom();
        return data;
    endfunction

    function automatic bit chance(int percent);
        return $urandom_range(99, 0) < percent;
    endfunction

    // WINDOWS
    // Every row of a window has the same degree in a slot and every record is
    // kept, so the window leaves in row order.
    typedef struct {
        int          id;
        int          tile;
        int          rows;
        bit          tile_first;
        bit          tile_last;
        logic [63:0] degrees;
    } window_t;

    typedef struct {
        bit          valid;
        int          window;
        int          row;
        bit          window_last;
        bit          tile_first;
        bit          tile_last;
        logic [63:0] degrees;
    } row_t;

    typedef struct {
        logic [511:0] data;
        logic [166:0] user;
        bit           last;
    } beat_t;

    window_t      pending[$];
    beat_t        expected[$];
    logic [164:0] plans[$];
    logic [164:0] plan_fifo[$];
    int           window_count = 0;
    row_t         row_slots [FIRST_ROW_DELAY + 8];

    function automatic void add_tile(int beats);
        int tile;
        tile = plans.size();
        plans.push_back({junk(), junk()});
        for (int first = 0; first < beats; first += ROWS) begin
            window_t w;
            w.id = window_count++;
            w.tile = tile;
            w.rows = (beats - first < ROWS) ? beats - first : ROWS;
            w.tile_first = (first == 0);
            w.tile_last = (first + w.rows == beats);
            w.degrees = {$urandom(), $urandom()};
            pending.push_back(w);
        end
    endfunction

    function automatic int random_length();
        case ($urandom_range(7, 0))
            0: return 1;
            1: return 1 + $urandom_range(ROWS, 0);
            2: return TILE_BEATS;
            3: return 3 * ROWS - 1;
            default: return 1 + $urandom_range(TILE_BEATS - 1, 0);
        endcase
    endfunction

    // RUN STATE
    int  ready_mode = READY_HIGH;
    int  ready_percent = 100;
    int  stall_left = 0;
    int  last_issue = -100;
    int  spacing = 0;
    int  issued = 0;
    int  returned = 0;
    int  outstanding_worst = 0;
    int  issue_cycle[$];
    int  loop_worst = 0;
    int  credit_waits = 0;
    int  beats_out = 0;
    int  last_progress = 0;
    int  phase_issues[$];

    function automatic bit next_ready();
        case (ready_mode)
            READY_HIGH: return 1'b1;
            READY_LOW: return 1'b0;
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
            default: return !m_axis_tready || !chance(25);
        endcase
    endfunction

    // The rows of a window follow its issue by the read and lookup stages.
    function automatic void issue_window(int issue_at);
        window_t w;
        w = pending.pop_front();
        for (int row = 0; row < w.rows; row++) begin
            row_t r;
            beat_t b;
            r.valid = 1'b1;
            r.window = w.id;
            r.row = row;
            r.window_last = (row == w.rows - 1);
            r.tile_first = w.tile_first && row == 0;
            r.tile_last = w.tile_last && row == w.rows - 1;
            r.degrees = w.degrees;
            row_slots[(issue_at + FIRST_ROW_DELAY + row) % $size(row_slots)] = r;
            b.data = row_data(w.id, row);
            b.user = '0;
            b.user[0] = w.tile_first && row == 0;
            b.user[1] = (row == 0);
            if (w.tile_first && row == 0)
                b.user[166:2] = plans[w.tile];
            b.last = w.tile_last && row == w.rows - 1;
            expected.push_back(b);
        end
        if (w.tile_first)
            plan_fifo.push_back(plans[w.tile]);
        last_issue = issue_at;
        spacing = (w.rows < 2) ? 2 : w.rows;
        issue_cycle.push_back(issue_at);
        phase_issues.push_back(issue_at);
    endfunction

    // CREDIT COUNT
    task automatic check_credits();
        if (window_issue) begin
            issued++;
            if (issued - returned > CREDITS)
                fail("credit", $sformatf("window issued with all %0d credits out: the count went negative",
                                         CREDITS));
            if (issued - returned > outstanding_worst)
                outstanding_worst = issued - returned;
        end
        if ($isunknown(credit_return) || $isunknown(window_credit)) begin
            fail("unknown", $sformatf("credit_return %b window_credit %b", credit_return, window_credit));
        end else if (credit_return) begin
            int loop;
            returned++;
            last_progress = cycle;
            if (returned > issued) begin
                fail("credit", $sformatf("%0d credits returned for %0d windows issued: the count went above %0d",
                                         returned, issued, CREDITS));
            end else begin
                loop = cycle + 2 - issue_cycle.pop_front();
                if (ready_mode == READY_HIGH && loop > loop_worst)
                    loop_worst = loop;
            end
        end
    endtask

    // OUTPUT
    task automatic check_output();
        if ($isunknown(m_axis_tvalid)) begin
            fail("unknown", "m_axis_tvalid unknown");
        end else if (m_axis_tvalid && m_axis_tready) begin
            if (expected.size() == 0) begin
                fail("order", "beat accepted with none expected");
            end else begin
                beat_t b;
                b = expected.pop_front();
                if (m_axis_tdata !== b.data || m_axis_tuser !== b.user || m_axis_tlast !== b.last)
                    fail("order", $sformatf("beat %0d differs: tuser %h, expected %h, tlast %b, expected %b",
                                            beats_out, m_axis_tuser[31:0], b.user[31:0], m_axis_tlast, b.last));
            end
            beats_out++;
            last_progress = cycle;
        end
        if (plan_taken) begin
            if (plan_fifo.size() == 0)
                fail("plan", "plan_taken with no plan pending");
            else
                void'(plan_fifo.pop_front());
        end
    endtask

    // READOUT, PLANNER AND SINK MODELS
    always @(posedge clk) begin : models
        if (!rst_n) begin
            window_issue <= 1'b0;
            row_valid <= 1'b0;
            m_axis_tready <= 1'b0;
        end else begin
            row_t r;
            cycle++;
            check_credits();
            check_output();

            // issue for the next cycle, tested against this cycle's credit
            if (pending.size() > 0 && !window_issue && cycle + 1 - last_issue >= spacing) begin
                if (window_credit) begin
                    issue_window(cycle + 1);
                    window_issue <= 1'b1;
                end else begin
                    credit_waits++;
                    window_issue <= 1'b0;
                end
            end else begin
                window_issue <= 1'b0;
            end

            r = row_slots[(cycle + 1) % $size(row_slots)];
            row_slots[(cycle + 1) % $size(row_slots)].valid = 1'b0;
            row_valid <= r.valid;
            row_records <= r.valid ? row_data(r.window, r.row) : junk();
            row_degrees <= r.valid ? r.degrees : junk();
            row_window_last <= r.valid && r.window_last;
            row_tile_first <= r.valid && r.tile_first;
            row_tile_last <= r.valid && r.tile_last;

            plan_valid <= plan_fifo.size() > 0;
            plan_data <= (plan_fifo.size() > 0) ? plan_fifo[0] : {junk(), junk()};
            m_axis_tready <= next_ready();

            if (cycle - last_progress > STALL_LIMIT && issued != returned) begin
                fail("progress", $sformatf("no credit or beat for %0d cycles, %0d credits out", STALL_LIMIT,
                                           issued - returned));
                last_progress = cycle;
            end
        end
    end

    // PHASES
    task automatic run_phase(string name, int mode, int percent, int tiles, bit full);
        int start;
        int limit;
        int beats;
        int waits;
        ready_mode = mode;
        ready_percent = percent;
        phase_issues.delete();
        waits = credit_waits;
        beats = 0;
        for (int t = 0; t < tiles; t++) begin
            int length;
            length = full ? TILE_BEATS : random_length();
            add_tile(length);
            beats += length;
        end
        start = cycle;
        limit = 40 * beats + 2000;
        while ((pending.size() > 0 || expected.size() > 0 || issued != returned) && cycle - start < limit)
            @(posedge clk);
        if (cycle - start >= limit)
            fail("progress", $sformatf("phase %s not drained after %0d cycles", name, limit));

        // one window every ROWS cycles without back-pressure
        if (mode == READY_HIGH && full) begin
            int gaps;
            gaps = 0;
            for (int i = 1; i < phase_issues.size(); i++)
                if (phase_issues[i] - phase_issues[i - 1] != ROWS)
                    gaps++;
            if (gaps != 0 || credit_waits != waits)
                fail("rate", $sformatf("phase %s: %0d windows in %0d cycles, %0d issue gaps, %0d cycles waiting for a credit",
                                       name, phase_issues.size(), phase_issues[$] - phase_issues[0] + ROWS, gaps,
                                       credit_waits - waits));
        end
        $display("phase %s: %0d tiles, %0d beats, %0d cycles, %0d cycles waiting for a credit",
                 name, tiles, beats, cycle - start, credit_waits - waits);
        ready_mode = READY_HIGH;
        repeat (4) @(posedge clk);
    endtask

    // The east side stops until the readout has had no credit for 40
    // cycles, so every credit is out at once.
    task automatic run_starved();
        int dry;
        int limit;
        ready_mode = READY_LOW;
        add_tile(TILE_BEATS);
        dry = 0;
        limit = cycle + 4000;
        while (dry < 40 && cycle < limit) begin
            @(posedge clk);
            dry = (!window_credit && pending.size() > 0) ? dry + 1 : 0;
        end
        if (outstanding_worst != CREDITS)
            fail("credit", $sformatf("east stalled: %0d windows issued without a return, expected %0d credits",
                                     outstanding_worst, CREDITS));
        $display("east stalled: %0d credits out, window_credit low for %0d cycles", issued - returned, dry);
        run_phase("after stall", READY_LONG_STALLS, 100, 3, 1'b0);
    endtask

    // MAIN
    int seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        salt = {$urandom(), $urandom()};
        foreach (row_slots[k])
            row_slots[k].valid = 1'b0;
        $display("sort window %0d: %0d rows a window, loop %0d cycles, %0d credits", SORT_WINDOW, ROWS, LOOP, CREDITS);

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        run_phase("full tiles", READY_HIGH, 100, 4, 1'b1);
        if (loop_worst > LOOP)
            fail("loop", $sformatf("credit loop %0d cycles, the credits were derived for %0d", loop_worst, LOOP));
        $display("credit loop without back-pressure: %0d cycles", loop_worst);
        run_starved();
        run_phase("single stalls", READY_SINGLE_STALLS, 100, 6, 1'b0);
        run_phase("long stalls", READY_LONG_STALLS, 100, 6, 1'b0);
        run_phase("random", READY_RANDOM, 50, 8, 1'b0);
        run_phase("short tiles", READY_HIGH, 100, 12, 1'b0);
        run_phase("full again", READY_HIGH, 100, 3, 1'b1);

        if (issued != window_count || returned != window_count)
            fail("credit", $sformatf("%0d windows, %0d issued, %0d credits returned", window_count, issued, returned));
        $display("windows %0d, beats %0d, most credits out %0d of %0d", window_count, beats_out, outstanding_worst, CREDITS);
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

module credit_loop_tb;
    credit_loop_bench #(.SORT_WINDOW(16)) bench ();
endmodule

module credit_loop_32_tb;
    credit_loop_bench #(.SORT_WINDOW(32)) bench ();
endmodule
