module sorter_side (
    input  wire         clk,
    input  wire         rst_n_free,
    input  wire [511:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tlast,
    input  wire         m_axis_tready,
    input  wire         hresetn,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    input  wire [15:0]  scan_in,
    input  wire         cfg_valid,
    input  wire         cfg_enable,
    input  wire [11:0]  cfg_tile_size,
    input  wire [26:0]  cfg_offset_mask,
    input  wire         hclk,
    input  wire         window_issue,
    input  wire         row_valid,
    input  wire         row_window_last,
    input  wire         row_tile_first_free,
    input  wire         row_tile_last
);

    parameter RESET_CYCLES = 16;

    // RESET
    reg  [4:0]   cycle = 5'd0;
    wire         started = cycle != 5'd0;

    always @(posedge clk)
        if (cycle != RESET_CYCLES[4:0])
            cycle <= cycle + 5'd1;

    wire         rst_n = (cycle == RESET_CYCLES[4:0]) & rst_n_free;

    // DESIGN
    // The readout is cut away. A tile's first row arrives only while no plan
    // is due, which the readout and ingest sides prove between them.
    reg          due = 1'b0;            // a tile's first row arrived, its plan is not taken
    wire         row_tile_first = row_tile_first_free & ~(row_valid & due);
    wire         first_row = row_valid & row_tile_first;
    wire         plan_taken;
    wire         row_index;
    wire         window_first;
    wire         window_valid;
    wire [2:0]   window_meta;
    wire [10:1]  level_valid;
    wire [32:0]  level_meta;
    wire [1:0]   rank_valid;
    wire [2:0]   rank_meta_a;
    wire [2:0]   rank_meta_b;
    wire [12:0]  queue_full;
    wire [12:0]  queue_read;
    wire [12:0]  queue_write;
    wire [38:0]  queue_meta;
    wire         beat;

    forestay_rbp u_design (
        .core_clk(clk), .core_rst_n(1'b1), .cut_rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(), .s_axis_tlast(s_axis_tlast),
        .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tready(m_axis_tready), .m_axis_tlast(), .m_axis_tuser(),
        .hclk(hclk), .hresetn(hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
        .ahb_hreadyout(), .ahb_hrdata(), .ahb_hresp(),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(scan_in), .scan_out(),
        .cut_cfg_valid(cfg_valid), .cut_cfg_enable(cfg_enable), .cut_cfg_tile_size(cfg_tile_size),
        .cut_cfg_offset_mask(cfg_offset_mask),
        .cut_window_issue(window_issue), .cut_sorter_row_valid(row_valid),
        .cut_sorter_row_window_last(row_window_last), .cut_sorter_row_tile_first(row_tile_first),
        .cut_sorter_row_tile_last(row_tile_last),
        .observed_plan_taken(plan_taken),
        .observed_row_index(row_index), .observed_window_first(window_first), .observed_window_valid(window_valid),
        .observed_window_meta(window_meta), .observed_level_valid(level_valid), .observed_level_meta(level_meta),
        .observed_rank_valid(rank_valid), .observed_rank_meta_a(rank_meta_a), .observed_rank_meta_b(rank_meta_b),
        .observed_queue_full(queue_full), .observed_queue_read(queue_read), .observed_queue_write(queue_write),
        .observed_queue_meta(queue_meta), .observed_beat(beat)
    );

    always @(posedge clk)
        due <= rst_n & ((due & ~plan_taken) | first_row);

    // GUARANTEE
    always @(*)
        if (started)
            assert (!(plan_taken & ~due));

    // HELPERS
    // Proved with the guarantee, they make it inductive. A window that starts
    // a tile (bit 2 of its meta) is counted from its first row until its first
    // beat is issued, and at most one is counted, only while a plan is due.
    // The queue's pointers are one-hot.
    reg  [4:0]   pending;
    integer      level;
    integer      entry;

    always @(*) begin
        pending = {4'd0, row_index & window_first} + {4'd0, window_valid & window_meta[2]}
                + {4'd0, rank_valid[0] & rank_meta_a[2]} + {4'd0, rank_valid[1] & rank_meta_b[2]};
        for (level = 1; level <= 10; level = level + 1)
            pending = pending + {4'd0, level_valid[level] & level_meta[3 * level + 2]};
        for (entry = 0; entry < 13; entry = entry + 1)
            pending = pending + {4'd0, queue_full[entry] & queue_meta[3 * entry + 2] & ~(queue_read[entry] & beat)};
    end

    always @(*)
        if (started) begin
            assert (pending <= {4'd0, due});
            assert ($onehot(queue_read));
            assert ($onehot(queue_write));
        end

endmodule
