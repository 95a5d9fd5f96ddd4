module ingest_side (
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
    input  wire         plan_taken_free,
    input  wire         row_read,
    input  wire         read_done,
    input  wire         read_done_half,
    input  wire         cfg_valid,
    input  wire         cfg_enable,
    input  wire [11:0]  cfg_tile_size,
    input  wire [26:0]  cfg_offset_mask,
    input  wire         hclk
);

    parameter RESET_CYCLES = 16;

    // RESET
    // The core reset is held from the start, and is free afterwards.
    reg  [4:0]   cycle = 5'd0;
    wire         started = cycle != 5'd0;

    always @(posedge clk)
        if (cycle != RESET_CYCLES[4:0])
            cycle <= cycle + 5'd1;

    wire         rst_n = (cycle == RESET_CYCLES[4:0]) & rst_n_free;

    // DESIGN
    // Readout, sorter and the configuration crossing are cut away. A plan is
    // taken only while a written tile waits for it, which the back side proves.
    wire         accept;
    wire         row_write;
    wire         row_last;
    reg          fresh = 1'b0;          // a written tile waits for its plan
    wire         plan_taken = plan_taken_free & fresh;
    wire         tile_end = row_write & row_last;

    forestay_rbp u_design (
        .core_clk(clk), .core_rst_n(1'b1), .cut_rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(), .s_axis_tlast(s_axis_tlast),
        .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tready(m_axis_tready), .m_axis_tlast(), .m_axis_tuser(),
        .hclk(hclk), .hresetn(hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
        .ahb_hreadyout(), .ahb_hrdata(), .ahb_hresp(),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(scan_in), .scan_out(),
        .cut_plan_taken(plan_taken), .cut_row_read(row_read), .cut_read_done(read_done),
        .cut_read_done_half(read_done_half), .cut_cfg_valid(cfg_valid), .cut_cfg_enable(cfg_enable),
        .cut_cfg_tile_size(cfg_tile_size), .cut_cfg_offset_mask(cfg_offset_mask),
        .observed_accept(accept), .observed_row_write(row_write), .observed_row_last(row_last)
    );

    always @(posedge clk)
        fresh <= rst_n & ((fresh & ~plan_taken) | tile_end);

    // MUTANT
    // The mutants that this side takes lie in the half free test, whose only
    // reader outside it is row_write. While row_write agrees, the mutated
    // ingest sees the same inputs in the mutated design as here, so equal
    // row writes in every cycle make the two designs equal at every port.
    // HOLD_ROWS reaches only hold_last, which the design's accept already holds.
    wire         mutant_row_write;

    rbp_ingest_mutant u_mutant (
        .clk(clk), .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata), .s_axis_tlast(s_axis_tlast), .accept(accept), .ready(), .hold_last(),
        .cfg_valid(cfg_valid), .cfg_enable(cfg_enable), .cfg_tile_size(cfg_tile_size), .cfg_offset_mask(cfg_offset_mask),
        .row_read(row_read), .read_done(read_done), .read_done_half(read_done_half), .plan_taken(plan_taken),
        .row_write(mutant_row_write), .row_half(), .row_address(), .row_records(), .row_first(), .row_last(),
        .beat_checked(), .beat_checked_first(), .beat_checked_last(), .beat_checked_keep(),
        .beat_checked_offsets(), .beat_checked_size(), .drop_add(), .overlong_event()
    );

    // GUARANTEES
    always @(*)
        if (started) begin
            assert (mutant_row_write == row_write);
            assert (!(tile_end & fresh));
        end

endmodule
