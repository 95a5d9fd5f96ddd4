`timescale 1ns/10fs

module config_crossing_bench #(
    parameter int    INDEX = 0,
    parameter string NAME = "hclk first",
    parameter real   HCLK_START = 0.1,          // first rising edge of each clock
    parameter real   CORE_START = 0.3
);

    localparam real HCLK_HALF = 1.25;
    localparam real CORE_HALF = 0.3448;

    localparam logic [11:0] CONTROL = 12'h000;
    localparam logic [11:0] TILE_SIZE = 12'h004;
    localparam logic [11:0] OFFSET_MASK = 12'h008;
    localparam logic [11:0] STATUS = 12'h00C;

    localparam logic [39:0] RESET_CONFIG = {1'b1, 12'd2048, 27'h7FF_FFFF};

    localparam int TRANSFER_LIMIT = 12;
    localparam int RELEASE_LIMIT = 24;
    localparam int LEAD = 8;

    // CLOCKS
    logic hclk = 1'b0;
    logic core_clk = 1'b0;

    initial begin
        #(HCLK_START);
        forever begin
            hclk = 1'b1;
            #(HCLK_HALF);
            hclk = 1'b0;
            #(HCLK_HALF);
        end
    end

    initial begin
        #(CORE_START);
        forever begin
            core_clk = 1'b1;
            #(CORE_HALF);
            core_clk = 1'b0;
            #(CORE_HALF);
        end
    end

    // DUT
    logic         hresetn = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [31:0]  ahb_hwdata = '0;
    wire          ahb_hreadyout;
    wire  [31:0]  ahb_hrdata;
    wire          ahb_hresp;

    wire          rst_n;
    wire          config_enable;
    wire  [11:0]  config_tile_size;
    wire  [26:0]  config_offset_mask;
    wire          config_changed;
    wire          config_pending;
    wire          core_ready;
    wire          core_running;
    wire          cfg_valid;
    wire          cfg_enable;
    wire  [11:0]  cfg_tile_size;
    wire  [26:0]  cfg_offset_mask;

    rbp_reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (1'b0),
        .rst_out_n (rst_n)
    );

    // The status crossing is left out, so no snapshot ever arrives.
    rbp_register_file u_register_file (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (3'b010),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hreadyout),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .config_enable      (config_enable),
        .config_tile_size   (config_tile_size),
        .config_offset_mask (config_offset_mask),
        .config_changed     (config_changed),
        .config_pending     (config_pending),
        .core_ready         (core_ready),
        .snapshot_valid     (1'b0),
        .snapshot           (190'd0)
    );

    rbp_config_crossing u_config_crossing (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .config_enable      (config_enable),
        .config_tile_size   (config_tile_size),
        .config_offset_mask (config_offset_mask),
        .config_changed     (config_changed),
        .cfg_pending        (config_pending),
        .core_ready         (core_ready),
        .core_running       (core_running),
        .core_clk           (core_clk),
        .core_rst_n         (rst_n),
        .cfg_valid          (cfg_valid),
        .cfg_enable         (cfg_enable),
        .cfg_tile_size      (cfg_tile_size),
        .cfg_offset_mask    (cfg_offset_mask)
    );

    wire  [39:0]  core_config = {cfg_enable, cfg_tile_size, cfg_offset_mask};

    // FAILURES
    // A check that keeps failing through one pass is printed once for it.
    int    errors = 0;
    int    printed [string];
    string printed_pass [string];
    string pass_name = "start";

    function automatic void fail(string kind, string text);
        errors++;
        if (!printed.exists(kind)) begin
            printed[kind] = 0;
            printed_pass[kind] = "";
        end
        if (printed[kind] < 6 && printed_pass[kind] != pass_name) begin
            $display("BENCH FAIL %s: %s, %s: %s (%0.3f ns)", kind, NAME, pass_name, text, $realtime);
            printed[kind]++;
            printed_pass[kind] = pass_name;
        end
    endfunction

    // REGISTER SIDE MONITOR
    // The model holds the configuration as the registers stand after every
    // write that has ended its data phase. State that the sequence reads is
    // written with nonblocking assignments, so the sequence always sees the
    // values from before the edge that it wakes on.
    logic [39:0] model = RESET_CONFIG;
    int          generation = 0;            // configuration changes made by writes
    bit          pending_rule = 1'b0;       // a changing write since hresetn
    int          edge_count = 0;
    int          captured_generation = -1;  // set from the core side

    bit          write_in_data = 1'b0;
    logic [11:0] write_address = '0;
    bit          read_in_data = 1'b0;
    int          read_edge = 0;
    int          read_generation = 0;
    int          read_captured = -1;
    bit          read_rule = 1'b0;
    bit          read_holds = 1'b0;
    string       read_core = "";
    logic [2:0]  status = '0;
    int          status_edge = -1;

    bit          latency_open = 1'b0;
    int          last_write_edge = 0;
    bit          latency_exempt = 1'b0;     // a core reset met the transfer
    int          latency_worst = 0;
    int          ready_watch = 0;           // 1 after a core reset falls, 2 once CORE_READY has read 0

    always @(posedge hclk) begin : register_monitor
        logic [39:0] model_now;
        int          generation_now;
        bit          rule_now;
        int          latency;
        bit          core_stopped;

        model_now = model;
        generation_now = generation;
        rule_now = pending_rule;
        core_stopped = ~core_rst_n | ~rst_n | ~core_running;

        if (latency_open && core_stopped)
            latency_exempt <= 1'b1;

        if (!hresetn) begin
            model <= RESET_CONFIG;
            pending_rule <= 1'b0;
            write_in_data <= 1'b0;
            read_in_data <= 1'b0;
            latency_open <= 1'b0;
        end else begin
            // READ DATA PHASE ENDS
            if (read_in_data) begin
                status <= ahb_hrdata[2:0];
                status_edge <= read_edge;

                if (read_rule && !ahb_hrdata[0] && read_captured != read_generation)
                    fail("pending", $sformatf("CFG_PENDING read 0 before the core captured %h", model));

                if (latency_open && !ahb_hrdata[0]) begin
                    latency = read_edge - 1 - last_write_edge;
                    if (!latency_exempt) begin
                        if (latency > latency_worst)
                            latency_worst <= latency;
                        if (latency > TRANSFER_LIMIT)
                            fail("latency", $sformatf("CFG_PENDING fell %0d hclk cycles after the last write", latency));
                    end
                    latency_open <= 1'b0;
                end

                if (ready_watch == 1 && !ahb_hrdata[2])
                    ready_watch <= 2;
                if (ready_watch == 2 && ahb_hrdata[2] && !read_holds)
                    fail("ready", $sformatf("CORE_READY read 1 while the core side showed %s", read_core));
            end

            // WRITE DATA PHASE ENDS
            if (write_in_data) begin
                case (write_address)
                    CONTROL:     model_now[39] = ahb_hwdata[0];
                    TILE_SIZE:   model_now[38:27] = ahb_hwdata[11:0];
                    OFFSET_MASK: model_now[26:0] = ahb_hwdata[26:0];
                    default:     ;
                endcase
                if (model_now != model) begin
                    generation_now++;
                    rule_now = 1'b1;
                    latency_open <= 1'b1;
                    last_write_edge <= edge_count;
                    latency_exempt <= core_stopped;
                end
                model <= model_now;
                generation <= generation_now;
                pending_rule <= rule_now;
            end

            // ADDRESS PHASE ENDS
            // A read in the data phase of a write must see that write.
            read_in_data <= ahb_hsel & ahb_htrans[1] & ~ahb_hwrite & (ahb_haddr == STATUS);
            write_in_data <= ahb_hsel & ahb_htrans[1] & ahb_hwrite
                           & (ahb_haddr == CONTROL || ahb_haddr == TILE_SIZE || ahb_haddr == OFFSET_MASK);
            write_address <= ahb_haddr;
            read_edge <= edge_count;
            read_generation <= generation_now;
            read_captured <= captured_generation;
            read_rule <= rule_now;
            read_holds <= rst_n & cfg_valid & (core_config == model_now);
            read_core <= $sformatf("%s %h, registers %h", !rst_n ? "reset" : (cfg_valid ? "valid" : "no configuration"),
                                   core_config, model_now);
        end

        edge_count <= edge_count + 1;
    end

    // CORE SIDE MONITOR
    // A capture is taken as it happens rather than at the next core edge,
    // because a reset falling in between would hide a capture that was made.
    always @(cfg_valid or core_config or rst_n) begin
        if (rst_n && cfg_valid && core_config == model)
            captured_generation = generation;
    end

    // Between a core reset and the next write, every configuration that the
    // core offers must be the registers as they stand.
    bit stale_check = 1'b0;
    bit stale_armed = 1'b0;

    always @(posedge core_clk) begin
        if (!stale_check)
            stale_armed <= 1'b0;
        else if (!rst_n)
            stale_armed <= 1'b1;

        if (stale_armed && rst_n && cfg_valid && core_config != model)
            fail("stale", $sformatf("cfg_valid with %h after the core reset, registers %h", core_config, model));
    end

    // BUS
    logic [31:0] data_phase_word = '0;

    task automatic bus_cycle(bit active, bit write, logic [11:0] address, logic [31:0] data);
        ahb_hsel <= active;
        ahb_htrans <= active ? 2'b10 : 2'b00;
        ahb_hwrite <= active & write;
        ahb_haddr <= address;
        ahb_hwdata <= data_phase_word;
        data_phase_word = (active & write) ? data : 32'd0;
        @(posedge hclk);
    endtask

    task automatic read_status();
        bus_cycle(1'b1, 1'b0, STATUS, 32'd0);
    endtask

    task automatic idle(int cycles);
        repeat (cycles) bus_cycle(1'b0, 1'b0, 12'd0, 32'd0);
    endtask

    // Reads STATUS back to back until a read whose address phase ended at or
    // after edge FROM shows the bits under MASK equal to VALUE.
    task automatic read_until(int from, logic [2:0] mask, logic [2:0] value, int limit, output bit seen);
        seen = 1'b0;
        for (int cycle = 0; cycle < limit && !seen; cycle++) begin
            read_status();
            seen = (status_edge >= from) && ((status & mask) == value);
        end
    endtask

    // CONFIGURATION VALUES
    // A write never returns to a configuration that the core may still hold,
    // so the core cannot match the registers by chance.
    logic [39:0] intended = RESET_CONFIG;
    bit          used [logic [39:0]];
    int          mask_serial = 0;

    function automatic logic [26:0] fresh_mask();
        logic [26:0] mask;
        do begin
            mask_serial++;
            mask = 27'(mask_serial * 32'h0052_9A3B + INDEX * 32'h0100_0000);
        end while (used.exists({intended[39:27], mask}) || mask == RESET_CONFIG[26:0]);
        return mask;
    endfunction

    task automatic write_register(logic [11:0] address, logic [31:0] data);
        case (address)
            CONTROL:     intended[39] = data[0];
            TILE_SIZE:   intended[38:27] = data[11:0];
            OFFSET_MASK: intended[26:0] = data[26:0];
            default:     ;
        endcase
        used[intended] = 1'b1;
        bus_cycle(1'b1, 1'b1, address, data);
    endtask

    task automatic write_any();
        logic [39:0] trial;
        logic [11:0] size;
        trial = intended;
        case ($urandom_range(2, 0))
            0: begin
                trial[39] = ~trial[39];
                if (!used.exists(trial)) begin
                    write_register(CONTROL, {31'd0, trial[39]});
                    return;
                end
            end
            1: begin
                size = 12'd64 << $urandom_range(5, 0);
                trial[38:27] = size;
                if (size != intended[38:27] && !used.exists(trial)) begin
                    write_register(TILE_SIZE, {20'd0, size});
                    return;
                end
            end
            default: ;
        endcase
        write_register(OFFSET_MASK, {5'd0, fresh_mask()});
    endtask

    // HRESETN AND TRANSFER COUNT
    // After hresetn the register file sends the reset configuration once,
    // and every write after that one more transfer.
    task automatic restart_registers(int transfers);
        bit seen;
        hresetn <= 1'b0;
        idle(5);
        hresetn <= 1'b1;
        intended = RESET_CONFIG;
        used[intended] = 1'b1;
        read_until(edge_count + 1, 3'b101, 3'b100, RELEASE_LIMIT, seen);
        if (!seen)
            fail("ready", "CORE_READY did not return after hresetn");
        for (int n = 1; n < transfers; n++) begin
            write_register(OFFSET_MASK, {5'd0, fresh_mask()});
            read_until(edge_count + 2, 3'b001, 3'b000, RELEASE_LIMIT, seen);
            if (!seen)
                fail("pending", "CFG_PENDING stayed 1 after a write");
        end
        idle(3);
    endtask

    // CORE RESET WITH A WRITE NEAR IT
    // The port falls fall_delay after edge E0, LEAD cycles from the start,
    // and the write ends its data phase at edge E0 + write_at. The bus reads
    // STATUS in every cycle but the write's, until both flags settle after
    // the release.
    int resets_run = 0;

    task automatic run_reset_case(int transfers, int hold_cycles, int write_at, logic [11:0] address,
                                  logic [31:0] data, real fall_delay);
        bit released;
        bit seen;
        released = 1'b0;
        pass_name = $sformatf("%0d transfers, %0d-cycle core reset, write to %03h ending at edge %0d, fall %0.2f ns",
                              transfers, hold_cycles, address, write_at, fall_delay);
        restart_registers(transfers);
        stale_check = 1'b1;

        fork
            begin
                repeat (LEAD) @(posedge hclk);
                #(fall_delay);
                core_rst_n = 1'b0;
                ready_watch = 1;
                repeat (hold_cycles) @(posedge core_clk);
                #(0.1);
                core_rst_n = 1'b1;
                released = 1'b1;
            end
            begin
                for (int cycle = 0; cycle < LEAD + 10 || !released; cycle++) begin
                    if (cycle == LEAD + write_at - 2)
                        write_register(address, data);
                    else
                        read_status();
                end
            end
        join

        read_until(edge_count + 1, 3'b101, 3'b100, RELEASE_LIMIT, seen);
        if (!seen && status[0])
            fail("pending", $sformatf("CFG_PENDING still 1 %0d hclk cycles after the release", RELEASE_LIMIT));
        if (!seen && !status[2])
            fail("ready", $sformatf("CORE_READY still 0 %0d hclk cycles after the release", RELEASE_LIMIT));
        if (ready_watch != 2)
            fail("ready", "CORE_READY never read 0 during the core reset");
        if (!(rst_n && cfg_valid && core_config == model))
            fail("delivery", $sformatf("the core holds %h (valid %b), registers %h", core_config, cfg_valid, model));

        idle(2);
        stale_check = 1'b0;
        ready_watch = 0;
        resets_run++;
    endtask

    // MERGED WRITES WITHOUT RESETS
    int merged_runs = 0;

    task automatic run_merged_writes(int count);
        bit seen;
        pass_name = $sformatf("%0d writes 0 to 6 cycles apart", count);
        for (int n = 0; n < count; n++) begin
            if (n > 0)
                repeat ($urandom_range(6, 0)) read_status();
            write_any();
        end
        read_until(edge_count + 2, 3'b001, 3'b000, RELEASE_LIMIT, seen);
        if (!seen)
            fail("latency", $sformatf("CFG_PENDING still 1 %0d hclk cycles after the last write", RELEASE_LIMIT));
        if (!(cfg_valid && core_config == model))
            fail("delivery", $sformatf("the core holds %h after merged writes, registers %h", core_config, model));
        idle($urandom_range(3, 0));
        merged_runs++;
    endtask

    // SEQUENCE
    int seed = 1;
    bit done = 1'b0;
    real fall_delays [3] = '{0.3, 1.1, 1.9};

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed * 8 + INDEX));

        repeat (8) @(posedge hclk);
        core_rst_n = 1'b1;
        restart_registers(1);

        for (int run = 0; run < 40; run++)
            run_merged_writes($urandom_range(5, 2));

        // Short core reset after an odd and an even transfer count.
        foreach (fall_delays[f])
            for (int transfers = 1; transfers <= 2; transfers++)
                for (int write_at = 1; write_at <= 4; write_at++) begin
                    run_reset_case(transfers, 16, write_at, OFFSET_MASK, {5'd0, fresh_mask()},
                                   fall_delays[f] + 0.1 * INDEX);
                    run_reset_case(transfers, 16, write_at, CONTROL, 32'd0, fall_delays[f] + 0.1 * INDEX);
                end

        // Long core reset with a write around its start.
        foreach (fall_delays[f])
            for (int transfers = 1; transfers <= 2; transfers++)
                for (int write_at = -3; write_at <= 8; write_at++)
                    run_reset_case(transfers, 60, write_at, OFFSET_MASK, {5'd0, fresh_mask()},
                                   fall_delays[f] + 0.1 * INDEX);

        pass_name = "end";
        for (int run = 0; run < 10; run++)
            run_merged_writes($urandom_range(5, 2));

        $display("%s: %0d core resets, %0d merged write runs, slowest transfer %0d hclk cycles",
                 NAME, resets_run, merged_runs, latency_worst);
        done = 1'b1;
    end

endmodule

module config_crossing_tb;

    // PHASES
    config_crossing_bench #(.INDEX(0), .NAME("hclk first"), .HCLK_START(0.1), .CORE_START(0.3)) hclk_first ();
    config_crossing_bench #(.INDEX(1), .NAME("core first"), .HCLK_START(0.4), .CORE_START(0.1)) core_first ();
    config_crossing_bench #(.INDEX(2), .NAME("core late"), .HCLK_START(0.1), .CORE_START(1.37)) core_late ();
    config_crossing_bench #(.INDEX(3), .NAME("core half"), .HCLK_START(0.1), .CORE_START(0.62)) core_half ();

    // RESULT
    initial begin
        int errors;
        wait (hclk_first.done && core_first.done && core_late.done && core_half.done);
        errors = hclk_first.errors + core_first.errors + core_late.errors + core_half.errors;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL total: %0d checks failed", errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL watchdog: the sequence did not end");
        $finish;
    end

endmodule
