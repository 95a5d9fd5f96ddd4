`timescale 1ns/1ps
module planner_tb;

    // CLOCK AND RESET
    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    real         half_period = 0.37035;

    always #(half_period) clk = ~clk;

    // DUT
    reg          counts_valid = 1'b0;
    reg  [323:0] counts = 324'd0;
    reg  [11:0]  work_total = 12'd0;
    reg  [11:0]  tile_size = 12'd2048;
    wire         ready;
    wire         plan_valid;
    wire [164:0] plan_data;
    reg          plan_taken = 1'b0;

    rbp_tile_planner dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .counts_valid (counts_valid),
        .counts       (counts),
        .work_total   (work_total),
        .tile_size    (tile_size),
        .ready        (ready),
        .plan_valid   (plan_valid),
        .plan_data    (plan_data),
        .plan_taken   (plan_taken)
    );

    // REFERENCE
    integer      count_of [0:26];
    integer      errors = 0;
    integer      tiles = 0;
    integer      max_latency = 0;
    integer      min_latency = 1000;

    function automatic [164:0] reference_plan(input integer size);
        integer offset;
        integer work;
        integer prefix;
        integer tiles_n;
        integer quota;
        integer cut;
        reg [164:0] plan;
        begin
            work = 0;
            for (offset = 0; offset < 27; offset = offset + 1)
                work = work + count_of[offset];
            tiles_n = (work == 0) ? 1 : (work + size - 1) / size;
            quota = (work == 0) ? 0 : (work + tiles_n - 1) / tiles_n;
            plan = 165'd0;
            plan[5:0] = tiles_n[5:0];
            plan[17:6] = quota[11:0];
            plan[29:18] = work[11:0];
            prefix = 0;
            for (offset = 0; offset < 27; offset = offset + 1) begin
                prefix = prefix + count_of[offset];
                if (work == 0)
                    cut = 0;
                else if (prefix / quota > tiles_n - 1)
                    cut = tiles_n - 1;
                else
                    cut = prefix / quota;
                plan[30 + 5*offset +: 5] = cut[4:0];
            end
            reference_plan = plan;
        end
    endfunction

    // TILE PATTERNS
    // Spread work records over the offsets in one of several shapes.
    task automatic make_counts(input integer work, input integer shape);
        integer offset;
        integer left;
        integer take;
        integer chosen;
        begin
            for (offset = 0; offset < 27; offset = offset + 1)
                count_of[offset] = 0;
            left = work;
            case (shape)
                0: begin
                    chosen = $urandom % 27;
                    count_of[chosen] = work;
                    left = 0;
                end
                1: begin
                    for (offset = 0; offset < 27; offset = offset + 1) begin
                        count_of[offset] = work / 27;
                        left = left - work / 27;
                    end
                    count_of[$urandom % 27] += left;
                    left = 0;
                end
                2: begin
                    for (offset = 0; offset < 26; offset = offset + 1) begin
                        take = $urandom % (left + 1);
                        if ($urandom % 3 == 0)
                            take = 0;
                        count_of[offset] = take;
                        left = left - take;
                    end
                    count_of[26] = left;
                    left = 0;
                end
                default: begin
                    while (left > 0) begin
                        take = 1 + $urandom % ((left < 200) ? left : 200);
                        chosen = $urandom % 27;
                        count_of[chosen] += take;
                        left = left - take;
                    end
                end
            endcase
        end
    endtask

    // ONE TILE
    task automatic run_tile(input integer size, input integer taken_delay);
        integer offset;
        integer latency;
        reg [164:0] expected;
        begin
            while (!ready)
                @(posedge clk);
            work_total = 12'd0;
            for (offset = 0; offset < 27; offset = offset + 1) begin
                counts[12*offset +: 12] = count_of[offset][11:0];
                work_total = work_total + count_of[offset][11:0];
            end
            tile_size = size[11:0];
            counts_valid = 1'b1;
            expected = reference_plan(size);
            @(posedge clk);
            #0.1;
            counts_valid = 1'b0;
            counts = {27{12'hAAA}};
            work_total = 12'hAAA;
            tile_size = 12'hFFF;
            latency = 1;
            while (!plan_valid) begin
                if (ready) begin
                    $display("BENCH FAIL ready while a plan is being formed");
                    errors = errors + 1;
                end
                @(posedge clk);
                #0.1;
                latency = latency + 1;
                if (latency > 40) begin
                    $display("BENCH FAIL no plan after 40 cycles");
                    $finish;
                end
            end
            if (latency > max_latency)
                max_latency = latency;
            if (latency < min_latency)
                min_latency = latency;
            repeat (taken_delay) begin
                if (plan_data !== expected || !plan_valid || ready) begin
                    errors = errors + 1;
                end
                @(posedge clk);
                #0.1;
            end
            if (plan_data !== expected) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("mismatch T=%0d W=%0d got n=%0d q=%0d W=%0d expected n=%0d q=%0d W=%0d cuts %h / %h",
                             size, expected[29:18], plan_data[5:0], plan_data[17:6], plan_data[29:18],
                             expected[5:0], expected[17:6], expected[29:18], plan_data[164:30], expected[164:30]);
            end
            plan_taken = 1'b1;
            @(posedge clk);
            #0.1;
            plan_taken = 1'b0;
            if (plan_valid) begin
                $display("BENCH FAIL plan_valid still high after plan_taken");
                errors = errors + 1;
            end
            tiles = tiles + 1;
        end
    endtask

    // WATCHDOG
    initial begin
        #20ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    // MAIN
    integer size_index;
    integer size;
    integer work;
    integer shape;
    integer offset;
    integer pass;

    initial begin
        repeat (4) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        @(posedge clk);
        #0.1;
        if (!ready || plan_valid) begin
            $display("BENCH FAIL not ready after reset");
            errors = errors + 1;
        end

        // every work from 0 to 2,048 at every legal tile size
        for (size_index = 0; size_index < 6; size_index = size_index + 1) begin
            size = 64 << size_index;
            for (work = 0; work <= 2048; work = work + 1) begin
                make_counts(work, work % 4);
                run_tile(size, (work % 7 == 0) ? 3 : 0);
            end
        end

        // all records in each single offset, full and partial tiles
        for (size_index = 0; size_index < 6; size_index = size_index + 1) begin
            for (offset = 0; offset < 27; offset = offset + 1) begin
                for (pass = 0; pass < 3; pass = pass + 1) begin
                    for (work = 0; work < 27; work = work + 1)
                        count_of[work] = 0;
                    count_of[offset] = (pass == 0) ? 2048 : (pass == 1) ? 1 : 1 + $urandom % 2048;
                    run_tile(64 << size_index, 0);
                end
            end
        end

        // work an exact multiple of the quota, cuts on offset boundaries
        for (size_index = 0; size_index < 6; size_index = size_index + 1) begin
            size = 64 << size_index;
            for (pass = 0; pass < 200; pass = pass + 1) begin
                work = size * (1 + $urandom % (2048 / size));
                make_counts(work, 1 + $urandom % 3);
                run_tile(size, $urandom % 3);
            end
        end

        // random tiles
        for (pass = 0; pass < 3000; pass = pass + 1) begin
            make_counts($urandom % 2049, $urandom % 4);
            run_tile(64 << ($urandom % 6), $urandom % 4);
        end

        // reset while a plan is formed
        for (work = 0; work < 27; work = work + 1)
            count_of[work] = 50;
        while (!ready)
            @(posedge clk);
        counts_valid = 1'b1;
        @(posedge clk);
        #0.1;
        counts_valid = 1'b0;
        repeat (8) @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        if (!ready || plan_valid) begin
            $display("BENCH FAIL planner busy after reset");
            errors = errors + 1;
        end
        repeat (30) begin
            @(posedge clk);
            #0.1;
            if (plan_valid)
                errors = errors + 1;
        end
        make_counts(777, 3);
        run_tile(128, 1);

        $display("FIGURE planner_tiles %0d", tiles);
        $display("FIGURE planner_latency_cycles %0d", max_latency);
        if (min_latency != max_latency)
            $display("planner latency varies from %0d to %0d", min_latency, max_latency);
        if (errors == 0 && max_latency <= 20)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors, latency %0d", errors, max_latency);
        $finish;
    end

endmodule
