module readout_side (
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
    input  wire         tile_end_free,
    input  wire         tile_end_half,
    input  wire [7:0]   tile_end_row,
    input  wire         window_credit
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
    // The ingest's tile ends and the sorter's credits are cut away. A tile
    // ends only while no tile waits to leave the readout, which the ingest
    // and sorter sides prove between them.
    reg          waiting = 1'b0;        // a written tile has not left the readout
    wire         tile_end = tile_end_free & ~waiting;
    wire         row_valid;
    wire         row_tile_first;
    wire         first_row = row_valid & row_tile_first;
    wire [1:0]   read_waiting;
    wire         active;
    wire         read_enable;
    wire [7:0]   read_address;
    wire [7:0]   last_row;
    wire         read_valid;
    wire         read_tile_first;
    wire         lookup_valid;
    wire         lookup_tile_first;
    wire         degree_valid;
    wire         degree_tile_first;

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
        .cut_tile_end(tile_end), .cut_tile_end_half(tile_end_half), .cut_tile_end_row(tile_end_row),
        .cut_window_credit(window_credit),
        .observed_row_valid(row_valid), .observed_row_tile_first(row_tile_first),
        .observed_waiting(read_waiting), .observed_active(active), .observed_read_enable(read_enable),
        .observed_read_address(read_address), .observed_last_row(last_row), .observed_read_valid(read_valid),
        .observed_read_tile_first(read_tile_first), .observed_lookup_valid(lookup_valid),
        .observed_lookup_tile_first(lookup_tile_first), .observed_degree_valid(degree_valid),
        .observed_degree_tile_first(degree_tile_first)
    );

    always @(posedge clk)
        waiting <= rst_n & ((waiting & ~first_row) | tile_end);

    // GUARANTEE
    always @(*)
        if (started)
            assert (!(first_row & ~waiting));

    // HELPERS
    // Proved with the guarantee, they make it inductive. A written tile sits
    // in exactly one place from its last row until its first row leaves, and
    // a read never runs past the tile's last row.
    wire         tile_waits = |read_waiting;
    wire         first_read = read_enable & (read_address == 8'd0);
    wire         first_in_read = read_valid & read_tile_first;
    wire         first_in_lookup = lookup_valid & lookup_tile_first;
    wire         first_in_degree = degree_valid & degree_tile_first;
    wire [2:0]   places = {2'd0, tile_waits} + {2'd0, first_read} + {2'd0, first_in_read}
                        + {2'd0, first_in_lookup} + {2'd0, first_in_degree} + {2'd0, first_row};

    always @(*)
        if (started) begin
            assert (places == {2'd0, waiting});
            assert (read_waiting != 2'b11);
            assert (!read_enable | active);
            assert (!active | (read_address <= last_row));
        end

endmodule
