`timescale 1ns/1ps

module pingpong_tb;

    import rbp_reference_model::*;

    localparam int  SORT_WINDOW = 16;
    localparam int  TILES = 10;
    localparam int  LATENCY_BOUND = 48;
    localparam real CORE_PERIOD = 0.6896;
    localparam real HCLK_PERIOD = 2.5;

    // PORTS
    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic [511:0] s_axis_tdata = '0;
    logic         s_axis_tvalid = 1'b0;
    wire          s_axis_tready;
    logic         s_axis_tlast = 1'b0;
    wire  [511:0] m_axis_tdata;
    wire          m_axis_tvalid;
    logic         m_axis_tready = 1'b1;
    wire          m_axis_tlast;
    wire  [166:0] m_axis_tuser;
    logic         hclk = 1'b0;
    logic         hresetn = 1'b0;
    wire          ahb_hreadyout;
    wire  [31:0]  ahb_hrdata;
    wire          ahb_hresp;
    wire  [15:0]  scan_out;

    forestay_rbp #(
        .SORT_WINDOW (SORT_WINDOW)
    ) dut (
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
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #0.61;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    // FAILURES
    int errors = 0;
    longint cycle = 0;

    function automatic void fail(string check, string text);
        errors++;
        if (errors <= 10)
            $display("BENCH FAIL %s: %s (cycle %0d)", check, text, cycle);
    endfunction

    // TILES
    // Degree groups are OUT_INDEX bits 11:3, so group g lies in word g / 8,
    // lane g % 8 of its slot's bank. Random records use words 0 to 31 and the
    // placed ones words 32 to 63. The last two rows of every tile and the first
    // two rows of the tile after next form windows whose order in each slot
    // holds only if every lookup returns its own tile's count.
    bit [511:0] source[$];
    bit         source_last[$];

    function automatic int last_row_word(int tile, int slot);
        return 48 + 8 * ((tile >> 1) & 1) + slot;
    endfunction

    function automatic bit [63:0] record(int slot, int group);
        int in_index;
        int upper;
        in_index = $urandom_range(32'h1FFF_FFFE, 0);
        upper = $urandom_range(32'h1_FFFF, 0);
        return make_record(1, $urandom_range(26, 0), in_index, (upper << 12) | (group << 3) | slot);
    endfunction

    function automatic void add_tile(int tile);
        bit [511:0] beats[256];
        int free_rows[$];

        for (int row = 0; row < 256; row++)
            for (int slot = 0; slot < SLOTS; slot++)
                beats[row][64*slot +: 64] = ($urandom_range(99, 0) < 94) ? record(slot, $urandom_range(255, 0))
                                                                           : 64'd0;

        for (int slot = 0; slot < SLOTS; slot++) begin
            int last_group;
            int pair_group;
            int first_group;
            int second_group;
            last_group = last_row_word(tile, slot) * 8 + 5;
            pair_group = (40 + slot) * 8 + 2;
            second_group = (32 + slot) * 8 + 3;
            if (tile >= 2)
                first_group = last_row_word(tile - 2, slot) * 8 + ((slot % 2 == 0) ? 5 : 1);
            else
                first_group = (36 + slot) * 8 + 4;

            free_rows.delete();
            for (int row = 2; row < 254; row++)
                free_rows.push_back(row);
            free_rows.shuffle();

            // last window: degree 3 in row 254 ranks before degree 6 in row 255
            beats[255][64*slot +: 64] = record(slot, last_group);
            for (int k = 0; k < 5; k++)
                beats[free_rows.pop_front()][64*slot +: 64] = record(slot, last_group);
            beats[254][64*slot +: 64] = record(slot, pair_group);
            for (int k = 0; k < 2; k++)
                beats[free_rows.pop_front()][64*slot +: 64] = record(slot, pair_group);

            // first window: degree 1 in row 0 ranks before degree 4 in row 1
            beats[0][64*slot +: 64] = record(slot, first_group);
            beats[1][64*slot +: 64] = record(slot, second_group);
            for (int k = 0; k < 3; k++)
                beats[free_rows.pop_front()][64*slot +: 64] = record(slot, second_group);
        end

        for (int row = 0; row < 256; row++) begin
            source.push_back(beats[row]);
            source_last.push_back(row == 255);
        end
    endfunction

    // SOURCE AND MONITOR
    rbp_reference model;
    rbp_cfg_t     cfgs[$];
    bit           running = 1'b0;
    longint       in_stalls = 0;
    longint       beats_in = 0;
    longint       beats_out = 0;
    longint       last_beat_cycle[$];
    longint       first_out_cycle[$];
    int           latency_worst = 0;
    longint       last_progress = 0;

    always @(posedge core_clk) begin : monitor
        bit in_fire;
        bit out_fire;
        cycle++;
        if (running) begin
            in_fire = s_axis_tvalid && s_axis_tready;
            out_fire = m_axis_tvalid && m_axis_tready;

            if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
                fail("unknown", $sformatf("s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
            else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
                fail("unknown", "unknown bits in an output beat");

            if (s_axis_tvalid && !s_axis_tready)
                in_stalls++;

            if (in_fire) begin
                string text;
                bit tile_end;
                bit overlong;
                text = model.accept_beat(s_axis_tdata, s_axis_tlast, cfgs, tile_end, overlong);
                if (text != "")
                    fail("model", text);
                if (tile_end)
                    last_beat_cycle.push_back(cycle);
                void'(source.pop_front());
                void'(source_last.pop_front());
                beats_in++;
                last_progress = cycle;
            end

            if (out_fire) begin
                string text;
                if (m_axis_tuser[0]) begin
                    if (last_beat_cycle.size() == 0) begin
                        fail("latency", "first output beat of a tile whose last beat was not accepted");
                    end else begin
                        int latency;
                        latency = int'(cycle - last_beat_cycle.pop_front());
                        if (latency > latency_worst)
                            latency_worst = latency;
                        if (latency > LATENCY_BOUND)
                            fail("latency", $sformatf("tile %0d: %0d cycles, bound %0d", first_out_cycle.size(),
                                                      latency, LATENCY_BOUND));
                    end
                    first_out_cycle.push_back(cycle);
                end
                text = model.check_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
                if (text != "")
                    fail("model", text);
                beats_out++;
                last_progress = cycle;
            end
        end

        if (source.size() > 0) begin
            s_axis_tvalid <= running;
            s_axis_tdata <= source[0];
            s_axis_tlast <= source_last[0];
        end else begin
            s_axis_tvalid <= 1'b0;
            s_axis_tdata <= '0;
            s_axis_tlast <= 1'b0;
        end
    end

    // MAIN
    int seed = 1;

    initial begin
        longint limit;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        model = new(SORT_WINDOW);
        cfgs.push_back(RESET_CFG);
        for (int tile = 0; tile < TILES; tile++)
            add_tile(tile);

        // core_rst_n falls after time 0, so that the reset synchronizer sees an edge
        #0.05;
        core_rst_n = 1'b0;
        repeat (24) @(posedge core_clk);
        @(negedge hclk);
        hresetn <= 1'b1;
        @(posedge core_clk);
        #(CORE_PERIOD * 0.4);
        core_rst_n = 1'b1;

        limit = cycle + 2000;
        while (s_axis_tready !== 1'b1 && cycle < limit)
            @(posedge core_clk);
        if (s_axis_tready !== 1'b1) begin
            $display("BENCH FAIL ready: the core took no configuration in 2000 cycles");
            $finish;
        end
        @(negedge core_clk);
        running = 1'b1;

        while ((source.size() > 0 || !model.idle()) && cycle - last_progress < 2000)
            @(posedge core_clk);
        if (!model.idle())
            fail("progress", $sformatf("%0d beats in, %0d out, %0d tiles still expected", beats_in, beats_out,
                                       model.expected.size()));

        if (in_stalls != 0)
            fail("rate", $sformatf("s_axis_tready low in %0d cycles with a beat waiting", in_stalls));
        for (int i = 1; i < first_out_cycle.size(); i++)
            if (first_out_cycle[i] - first_out_cycle[i - 1] != 256)
                fail("rate", $sformatf("tiles %0d and %0d leave %0d cycles apart, expected 256", i - 1, i,
                                       first_out_cycle[i] - first_out_cycle[i - 1]));
        if (first_out_cycle.size() != TILES)
            fail("progress", $sformatf("%0d of %0d tiles left", first_out_cycle.size(), TILES));

        $display("tiles %0d, beats in %0d, beats out %0d, worst latency %0d cycles, input stalls %0d",
                 model.tile_count, beats_in, beats_out, latency_worst, in_stalls);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #20us;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
