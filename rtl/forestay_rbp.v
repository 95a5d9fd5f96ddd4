// Rulebook partitioner between the neighbor-search unit and the gather-GEMM-scatter engine.
module forestay_rbp #(
    parameter SORT_WINDOW = 16
) (
    // core clock and reset
    input  wire         core_clk,
    input  wire         core_rst_n,

    // input stream
    input  wire [511:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,

    // output stream
    output wire [511:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,
    output wire [166:0] m_axis_tuser,

    // register file
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hresp,

    // test
    input  wire         test_mode,
    // Scan ports are connected when the chains are stitched in the layout.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    // PIPELINE STAGES
    // Cycles from the edge that accepts a tile's last beat to its first beat
    // in an output entry, without back-pressure. The units check that
    // their own stages match.
    localparam integer WINDOW_ROWS = SORT_WINDOW / 8;
    localparam integer SORT_ORDER = (SORT_WINDOW == 32) ? 5 : 4;
    localparam integer NETWORK_LEVELS = SORT_ORDER * (SORT_ORDER + 1) / 2;
    localparam integer INGEST_CYCLES = 2;       // input buffer and checks, row write
    localparam integer READ_CYCLES = 2;         // row read, row register
    localparam integer LOOKUP_CYCLES = 2;       // degree lookup, register
    localparam integer FILL_CYCLES = WINDOW_ROWS;
    localparam integer RANK_CYCLES = 2;
    localparam integer QUEUE_CYCLES = 1;
    localparam integer SELECT_CYCLES = 1;       // beat select
    localparam integer OUTPUT_CYCLES = 1;
    localparam integer PIPELINE_CYCLES = INGEST_CYCLES + READ_CYCLES + LOOKUP_CYCLES + FILL_CYCLES
                                       + NETWORK_LEVELS + RANK_CYCLES + QUEUE_CYCLES + SELECT_CYCLES
                                       + OUTPUT_CYCLES;

    // LAST-BEAT HOLD THRESHOLD
    // The east side accepts the first beat one edge after it enters the
    // output entry, hence the 1.
    localparam integer LATENCY_BOUND = 48;
    localparam integer HOLD_ROWS = LATENCY_BOUND - 1 - PIPELINE_CYCLES;

    // WINDOW CREDITS
    // A credit is out from the cycle in which readout tests it to the cycle
    // after its window's last beat is written into an output entry. One window
    // every WINDOW_ROWS cycles needs the loop's worth of credits, and one
    // more is kept in reserve.
    localparam integer CREDIT_TEST_CYCLES = 1;
    localparam integer CREDIT_RETURN_CYCLES = 1;
    localparam integer CREDIT_LOOP = CREDIT_TEST_CYCLES + READ_CYCLES + LOOKUP_CYCLES + FILL_CYCLES
                                   + NETWORK_LEVELS + RANK_CYCLES + QUEUE_CYCLES + SELECT_CYCLES
                                   + OUTPUT_CYCLES + (WINDOW_ROWS - 1) + CREDIT_RETURN_CYCLES;
    localparam integer CREDITS = (CREDIT_LOOP + WINDOW_ROWS - 1) / WINDOW_ROWS + 1;

    generate
        if (HOLD_ROWS < 3) begin : g_hold_too_short
            $error("forestay_rbp: %0d pipeline cycles leave a last-beat hold of %0d rows, below 3",
                   PIPELINE_CYCLES, HOLD_ROWS);
        end
    endgenerate

    assign scan_out = 16'd0;

    // CORE RESET
    wire         rst_n;

    rbp_reset_sync u_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    // REGISTER FILE AND CROSSINGS
    wire         config_enable;
    wire [11:0]  config_tile_size;
    wire [26:0]  config_offset_mask;
    wire         config_changed;
    wire         config_pending;
    wire         core_ready;
    wire         core_running;
    wire         snapshot_valid;
    wire [189:0] snapshot;
    wire         cfg_valid;
    wire         cfg_enable;
    wire [11:0]  cfg_tile_size;
    wire [26:0]  cfg_offset_mask;
    wire [189:0] status_live;

    rbp_register_file u_register_file (
        .hclk               (hclk),
        .hresetn            (hresetn),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .config_enable      (config_enable),
        .config_tile_size   (config_tile_size),
        .config_offset_mask (config_offset_mask),
        .config_changed     (config_changed),
        .config_pending     (config_pending),
        .core_ready         (core_ready),
        .snapshot_valid     (snapshot_valid),
        .snapshot           (snapshot)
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

    rbp_status_crossing u_status_crossing (
        .core_clk       (core_clk),
        .core_rst_n     (rst_n),
        .status_live    (status_live),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .core_running   (core_running),
        .snapshot_valid (snapshot_valid),
        .snapshot       (snapshot)
    );

    // INPUT FLOW CONTROL
    // The only input-to-output path: a beat that ends a tile is held while
    // the previous tile is still far from its first output beat.
    wire         ready;
    wire         hold_last;

    wire         beat_ready = ready & ~(s_axis_tlast & hold_last);

    // Both terms are formed from registers and the reset ahead of the port,
    // so s_axis_tlast passes one gate. The gate sits behind a wrapper because
    // synthesis would otherwise fold the reset term into it.
    // s_axis_tready = ready_any | (ready_inner & ~s_axis_tlast).
    wire         ready_any_n = ~(ready & ~hold_last & rst_n);
    wire         ready_inner_n = ~(ready & rst_n);

    rbp_ready_gate u_ready_gate (
        .last    (s_axis_tlast),
        .inner_n (ready_inner_n),
        .any_n   (ready_any_n),
        .ready   (s_axis_tready)
    );

    // The core's own accept and stall leave out the asynchronous reset term.
    // The registers that use them are in synchronous reset whenever rst_n is
    // low, and the reset input then reaches only the port gate.
    wire         accept = s_axis_tvalid & beat_ready;

    // INGEST
    wire         row_write;
    wire         row_half;
    wire [7:0]   row_address;
    wire [511:0] row_records;
    wire         row_first;
    wire         row_last;
    wire         beat_checked;
    wire         beat_checked_first;
    wire         beat_checked_last;
    wire [7:0]   beat_checked_keep;
    wire [39:0]  beat_checked_offsets;
    wire [11:0]  beat_checked_size;
    wire         row_read;
    wire         read_done;
    wire         read_done_half;
    wire         plan_taken;
    wire [3:0]   drop_add;
    wire         overlong_event;

    rbp_ingest #(
        .HOLD_ROWS     (HOLD_ROWS),
        .INGEST_CYCLES (INGEST_CYCLES)
    ) u_ingest (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tlast    (s_axis_tlast),
        .accept          (accept),
        .ready           (ready),
        .hold_last       (hold_last),
        .cfg_valid       (cfg_valid),
        .cfg_enable      (cfg_enable),
        .cfg_tile_size   (cfg_tile_size),
        .cfg_offset_mask (cfg_offset_mask),
        .row_read        (row_read),
        .read_done       (read_done),
        .read_done_half  (read_done_half),
        .plan_taken      (plan_taken),
        .row_write       (row_write),
        .row_half        (row_half),
        .row_address     (row_address),
        .row_records     (row_records),
        .row_first       (row_first),
        .row_last        (row_last),
        .beat_checked         (beat_checked),
        .beat_checked_first   (beat_checked_first),
        .beat_checked_last    (beat_checked_last),
        .beat_checked_keep    (beat_checked_keep),
        .beat_checked_offsets (beat_checked_offsets),
        .beat_checked_size    (beat_checked_size),
        .drop_add        (drop_add),
        .overlong_event  (overlong_event)
    );

    // ROW FIELDS
    wire [7:0]   row_keep;
    wire [71:0]  row_index;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_row
            assign row_keep[slot] = row_records[64*slot+63];
            assign row_index[9*slot+8:9*slot] = row_records[64*slot+11:64*slot+3];
        end
    endgenerate

    // TILE BUFFER
    wire         read_enable;
    wire         read_half;
    wire [7:0]   read_address;
    wire [511:0] read_records;

    rbp_tile_buffer u_tile_buffer (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .write_enable  (row_write),
        .write_half    (row_half),
        .write_address (row_address),
        .write_records (row_records),
        .read_enable   (read_enable),
        .read_half     (read_half),
        .read_address  (read_address),
        .read_records  (read_records)
    );

    // OFFSET HISTOGRAM AND PLANNER
    wire         counts_valid;
    wire [323:0] counts;
    wire [11:0]  counts_tile_size;
    wire [11:0]  counts_work;
    wire         plan_valid;
    wire [164:0] plan_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         planner_ready;         // checked by the planner's own assertion
    /* verilator lint_on UNUSEDSIGNAL */

    rbp_offset_histogram u_offset_histogram (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .row_write     (beat_checked),
        .row_first     (beat_checked_first),
        .row_last      (beat_checked_last),
        .row_keep      (beat_checked_keep),
        .row_offsets   (beat_checked_offsets),
        .row_tile_size (beat_checked_size),
        .counts_valid  (counts_valid),
        .counts        (counts),
        .work          (counts_work),
        .tile_size     (counts_tile_size)
    );

    rbp_tile_planner u_tile_planner (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .counts_valid (counts_valid),
        .counts       (counts),
        .work_total   (counts_work),
        .tile_size    (counts_tile_size),
        .ready        (planner_ready),
        .plan_valid   (plan_valid),
        .plan_data    (plan_data),
        .plan_taken   (plan_taken)
    );

    // DEGREE COUNTERS
    wire         lookup_valid;
    wire         lookup_half;
    wire [7:0]   lookup_keep;
    wire [71:0]  lookup_index;
    wire [63:0]  lookup_degrees;

    rbp_degree_counters u_degree_counters (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .update_valid   (row_write),
        .update_half    (row_half),
        .update_first   (row_first),
        .update_keep    (row_keep),
        .update_index   (row_index),
        .lookup_valid   (lookup_valid),
        .lookup_half    (lookup_half),
        .lookup_keep    (lookup_keep),
        .lookup_index   (lookup_index),
        .lookup_degrees (lookup_degrees)
    );

    // READOUT
    wire         window_credit;
    wire         window_issue;
    wire         sorter_row_valid;
    wire [511:0] sorter_row_records;
    wire [63:0]  sorter_row_degrees;
    wire         sorter_row_window_last;
    wire         sorter_row_tile_first;
    wire         sorter_row_tile_last;

    rbp_readout #(
        .SORT_WINDOW        (SORT_WINDOW),
        .CREDIT_TEST_CYCLES (CREDIT_TEST_CYCLES),
        .READ_CYCLES        (READ_CYCLES),
        .LOOKUP_CYCLES      (LOOKUP_CYCLES)
    ) u_readout (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .tile_end        (row_write & row_last),
        .tile_end_half   (row_half),
        .tile_end_row    (row_address),
        .row_read        (row_read),
        .read_done       (read_done),
        .read_done_half  (read_done_half),
        .read_enable     (read_enable),
        .read_half       (read_half),
        .read_address    (read_address),
        .read_records    (read_records),
        .lookup_valid    (lookup_valid),
        .lookup_half     (lookup_half),
        .lookup_keep     (lookup_keep),
        .lookup_index    (lookup_index),
        .lookup_degrees  (lookup_degrees),
        .window_credit   (window_credit),
        .window_issue    (window_issue),
        .row_valid       (sorter_row_valid),
        .row_records     (sorter_row_records),
        .row_degrees     (sorter_row_degrees),
        .row_window_last (sorter_row_window_last),
        .row_tile_first  (sorter_row_tile_first),
        .row_tile_last   (sorter_row_tile_last)
    );

    // SORTER AND OUTPUT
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
    ) u_sorter (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .window_credit   (window_credit),
        .window_issue    (window_issue),
        .row_valid       (sorter_row_valid),
        .row_records     (sorter_row_records),
        .row_degrees     (sorter_row_degrees),
        .row_window_last (sorter_row_window_last),
        .row_tile_first  (sorter_row_tile_first),
        .row_tile_last   (sorter_row_tile_last),
        .plan_valid      (plan_valid),
        .plan_data       (plan_data),
        .plan_taken      (plan_taken),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tuser    (m_axis_tuser)
    );

    // STATUS EVENTS
    // Events are registered before they reach the 32-bit counters.
    reg          in_stall_event;
    reg          out_stall_event;
    reg          tile_done_event;
    reg          plan_event;
    reg  [29:0]  plan_summary;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            in_stall_event <= 1'b0;
            out_stall_event <= 1'b0;
            tile_done_event <= 1'b0;
            plan_event <= 1'b0;
        end else begin
            in_stall_event <= s_axis_tvalid & ~beat_ready;
            out_stall_event <= m_axis_tvalid & ~m_axis_tready;
            tile_done_event <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
            plan_event <= plan_taken;
        end
    end

    always @(posedge core_clk) begin
        if (plan_taken)
            plan_summary <= plan_data[29:0];
    end

    rbp_status_counters u_status_counters (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .drop_add        (drop_add),
        .overlong_event  (overlong_event),
        .in_stall_event  (in_stall_event),
        .out_stall_event (out_stall_event),
        .tile_done_event (tile_done_event),
        .plan_event      (plan_event),
        .plan_summary    (plan_summary),
        .status_live     (status_live)
    );

endmodule
