// Unit test of the degree counters against a count model, at the tightest ping-pong timing.
`timescale 1ns/1ps
module degree_counters_tb;

    localparam int MAX_CYCLES = 40000;
    localparam int MAX_TILES = 48;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         update_valid = 1'b0;
    logic         update_half = 1'b0;
    logic         update_first = 1'b0;
    logic [7:0]   update_keep = 8'd0;
    logic [71:0]  update_index = 72'd0;
    logic         lookup_valid = 1'b0;
    logic         lookup_half = 1'b0;
    logic [7:0]   lookup_keep = 8'd0;
    logic [71:0]  lookup_index = 72'd0;
    wire  [63:0]  lookup_degrees;

    rbp_degree_counters dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .update_valid   (update_valid),
        .update_half    (update_half),
        .update_first   (update_first),
        .update_keep    (update_keep),
        .update_index   (update_index),
        .lookup_valid   (lookup_valid),
        .lookup_half    (lookup_half),
        .lookup_keep    (lookup_keep),
        .lookup_index   (lookup_index),
        .lookup_degrees (lookup_degrees)
    );

    always #0.37 clk = ~clk;

    // TILE CONTENTS
    int          tile_rows [MAX_TILES];
    logic [7:0]  row_keep [MAX_TILES][256];
    logic [8:0]  row_index [MAX_TILES][256][8];
    int          counts [MAX_TILES][8][512];
    int          tile_count;

    // SCHEDULE
    // Stimulus n is sampled at the n-th rising edge. An update row reads
    // the counters two edges later, a lookup row at its own edge.
    logic        s_update [MAX_CYCLES];
    logic        s_lookup [MAX_CYCLES];
    int          s_update_tile [MAX_CYCLES];
    int          s_update_row [MAX_CYCLES];
    int          s_lookup_tile [MAX_CYCLES];
    int          s_lookup_row [MAX_CYCLES];
    int          last_cycle;

    int          errors = 0;
    int          checks = 0;
    int          saturated = 0;
    int          seed = 1;

    function automatic int pick(input int limit);
        return $urandom_range(limit - 1, 0);
    endfunction

    task automatic add_row(input int tile, input int row, input int bank, input logic keep, input logic [8:0] index);
        row_keep[tile][row][bank] = keep;
        row_index[tile][row][bank] = index;
    endtask

    task automatic clear_tile(input int tile, input int rows);
        tile_rows[tile] = rows;
        for (int r = 0; r < 256; r++) begin
            row_keep[tile][r] = 8'd0;
            for (int b = 0; b < 8; b++)
                row_index[tile][r][b] = 9'd0;
        end
    endtask

    // Directed tiles first, then random ones of mixed length.
    task automatic make_tiles();
        // tile 0: one counter back to back, one word in consecutive rows,
        // one word far apart, nulls in bank 7
        clear_tile(0, 160);
        for (int r = 0; r < 4; r++)
            add_row(0, r, 0, 1'b1, 9'h012);
        add_row(0, 0, 1, 1'b1, 9'h010);
        add_row(0, 1, 1, 1'b1, 9'h011);
        add_row(0, 2, 1, 1'b1, 9'h012);
        add_row(0, 3, 1, 1'b1, 9'h010);
        add_row(0, 4, 1, 1'b1, 9'h017);
        add_row(0, 0, 2, 1'b1, 9'h040);
        add_row(0, 100, 2, 1'b1, 9'h040);
        add_row(0, 50, 2, 1'b1, 9'h041);
        add_row(0, 159, 2, 1'b1, 9'h047);
        add_row(0, 158, 2, 1'b1, 9'h047);
        add_row(0, 157, 2, 1'b1, 9'h046);
        for (int r = 0; r < 160; r++) begin
            add_row(0, r, 4, 1'b1, 9'h100 + 9'(r % 3));
            add_row(0, r, 5, 1'b1, 9'h1f8 + 9'(r % 8));
            add_row(0, r, 6, 1'b1, 9'(r * 7));
            add_row(0, r, 7, 1'b0, 9'h033);
        end
        // tile 1: saturation, 256 updates of one counter
        clear_tile(1, 256);
        for (int r = 0; r < 256; r++) begin
            add_row(1, r, 3, 1'b1, 9'h1ff);
            add_row(1, r, 0, 1'b1, 9'h012);
            add_row(1, r, 5, r < 255, 9'h0aa);
        end
        // tile 2: half A again, the words of tile 0 in other lanes
        clear_tile(2, 3);
        add_row(2, 0, 0, 1'b1, 9'h013);
        add_row(2, 1, 1, 1'b1, 9'h014);
        add_row(2, 2, 2, 1'b1, 9'h042);
        add_row(2, 0, 4, 1'b1, 9'h101);
        // tile 3: one row in half B
        clear_tile(3, 1);
        add_row(3, 0, 3, 1'b1, 9'h1fe);
        add_row(3, 0, 0, 1'b1, 9'h012);
        // random tiles
        for (int t = 4; t < tile_count; t++) begin
            int rows;
            int span;
            case (pick(4))
                0: rows = 1 + pick(4);
                1: rows = 1 + pick(40);
                2: rows = 256;
                default: rows = 1 + pick(256);
            endcase
            clear_tile(t, rows);
            span = (pick(2) == 0) ? 16 : 512;
            for (int r = 0; r < rows; r++)
                for (int b = 0; b < 8; b++)
                    add_row(t, r, b, pick(8) != 0, 9'(pick(span)));
        end
    endtask

    task automatic make_counts();
        for (int t = 0; t < tile_count; t++) begin
            for (int b = 0; b < 8; b++)
                for (int i = 0; i < 512; i++)
                    counts[t][b][i] = 0;
            for (int r = 0; r < tile_rows[t]; r++)
                for (int b = 0; b < 8; b++)
                    if (row_keep[t][r][b])
                        counts[t][b][row_index[t][r][b]]++;
        end
    endtask

    // Tightest legal timing, with random gaps in both streams.
    task automatic make_schedule();
        int update_start [MAX_TILES];
        int lookup_start [MAX_TILES];
        int lookup_end [MAX_TILES];
        int cycle;
        for (int c = 0; c < MAX_CYCLES; c++) begin
            s_update[c] = 1'b0;
            s_lookup[c] = 1'b0;
        end
        last_cycle = 0;
        for (int t = 0; t < tile_count; t++) begin
            int start;
            start = 10;
            if (t > 0)
                start = update_start[t - 1] + tile_rows[t - 1];
            if (t > 1) begin
                if (lookup_end[t - 2] - 1 > start)
                    start = lookup_end[t - 2] - 1;
                if (update_start[t - 2] + tile_rows[t - 2] + 3 > start)
                    start = update_start[t - 2] + tile_rows[t - 2] + 3;
            end
            if (pick(4) == 0)
                start = start + pick(6);
            update_start[t] = start;
            for (int r = 0; r < tile_rows[t]; r++) begin
                s_update[start + r] = 1'b1;
                s_update_tile[start + r] = t;
                s_update_row[start + r] = r;
            end
            start = start + tile_rows[t] + 2;
            if (t > 0 && lookup_end[t - 1] + 1 > start)
                start = lookup_end[t - 1] + 1;
            if (pick(4) == 0)
                start = start + pick(4);
            lookup_start[t] = start;
            cycle = start;
            for (int r = 0; r < tile_rows[t]; r++) begin
                s_lookup[cycle] = 1'b1;
                s_lookup_tile[cycle] = t;
                s_lookup_row[cycle] = r;
                lookup_end[t] = cycle;
                cycle = cycle + 1;
                if (r % 4 == 3 && pick(8) == 0)
                    cycle = cycle + 1 + pick(3);
            end
            last_cycle = cycle;
        end
    endtask

    // DRIVE AND CHECK
    task automatic drive(input int n);
        update_valid = 1'b0;
        update_first = 1'b0;
        update_keep = 8'd0;
        lookup_valid = 1'b0;
        lookup_keep = 8'd0;
        update_index = 72'({$urandom(), $urandom(), $urandom()});
        lookup_index = 72'({$urandom(), $urandom(), $urandom()});
        if (s_update[n]) begin
            int t = s_update_tile[n];
            int r = s_update_row[n];
            update_valid = 1'b1;
            update_half = t[0];
            update_first = (r == 0);
            update_keep = row_keep[t][r];
            for (int b = 0; b < 8; b++)
                update_index[9*b +: 9] = row_index[t][r][b];
        end
        if (s_lookup[n]) begin
            int t = s_lookup_tile[n];
            int r = s_lookup_row[n];
            lookup_valid = 1'b1;
            lookup_half = t[0];
            lookup_keep = row_keep[t][r];
            for (int b = 0; b < 8; b++)
                lookup_index[9*b +: 9] = row_index[t][r][b];
        end
    endtask

    task automatic check(input int n);
        int t;
        int r;
        int expected;
        if (n < 0 || !s_lookup[n])
            return;
        t = s_lookup_tile[n];
        r = s_lookup_row[n];
        for (int b = 0; b < 8; b++) begin
            if (row_keep[t][r][b]) begin
                expected = counts[t][b][row_index[t][r][b]];
                if (expected > 255) begin
                    expected = 255;
                    saturated++;
                end
            end else begin
                expected = 0;
            end
            checks++;
            if (lookup_degrees[8*b +: 8] != expected[7:0]) begin
                errors++;
                if (errors < 10)
                    $display("mismatch tile %0d row %0d bank %0d index %03h: got %0d expected %0d",
                             t, r, b, row_index[t][r][b], lookup_degrees[8*b +: 8], expected);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        tile_count = MAX_TILES;
        make_tiles();
        make_counts();
        make_schedule();
        if (last_cycle + 8 >= MAX_CYCLES) begin
            $display("schedule too long: %0d cycles", last_cycle);
            $display("BENCH FAIL");
            $finish;
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        for (int n = 0; n <= last_cycle + 4; n++) begin
            @(negedge clk);
            check(n - 2);
            drive(n);
        end
        $display("tiles %0d, degree checks %0d, saturated %0d, errors %0d", tile_count, checks, saturated, errors);
        if (errors == 0 && checks > 0 && saturated > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #(MAX_CYCLES * 1.0);
        $display("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
