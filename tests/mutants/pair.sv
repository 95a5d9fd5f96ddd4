module forestay_rbp (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [511:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,
    output wire [511:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,
    output wire [166:0] m_axis_tuser,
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
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // The design drives the bench, and the mutant only listens.
    wire         mutant_s_axis_tready;
    wire [511:0] mutant_m_axis_tdata;
    wire         mutant_m_axis_tvalid;
    wire         mutant_m_axis_tlast;
    wire [166:0] mutant_m_axis_tuser;
    wire         mutant_ahb_hreadyout;
    wire [31:0]  mutant_ahb_hrdata;
    wire         mutant_ahb_hresp;
    wire [15:0]  mutant_scan_out;

    forestay_rbp_design u_design (
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready), .s_axis_tlast(s_axis_tlast),
        .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
        .m_axis_tlast(m_axis_tlast), .m_axis_tuser(m_axis_tuser),
        .hclk(hclk), .hresetn(hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
        .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
        .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    forestay_rbp_mutant u_mutant (
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(mutant_s_axis_tready), .s_axis_tlast(s_axis_tlast),
        .m_axis_tdata(mutant_m_axis_tdata), .m_axis_tvalid(mutant_m_axis_tvalid), .m_axis_tready(m_axis_tready),
        .m_axis_tlast(mutant_m_axis_tlast), .m_axis_tuser(mutant_m_axis_tuser),
        .hclk(hclk), .hresetn(hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
        .ahb_hreadyout(mutant_ahb_hreadyout), .ahb_hrdata(mutant_ahb_hrdata), .ahb_hresp(mutant_ahb_hresp),
        .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(mutant_scan_out)
    );

    // COMPARISON
    // Sampled in the middle of each clock's low phase, when the bench has
    // settled its inputs. Both copies start from the same X, so === is used.
    wire [1+512+1+1+167:0] core_design = {s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser};
    wire [1+512+1+1+167:0] core_mutant = {mutant_s_axis_tready, mutant_m_axis_tdata, mutant_m_axis_tvalid,
                                          mutant_m_axis_tlast, mutant_m_axis_tuser};
    wire [1+32+1+16-1:0]   host_design = {ahb_hreadyout, ahb_hrdata, ahb_hresp, scan_out};
    wire [1+32+1+16-1:0]   host_mutant = {mutant_ahb_hreadyout, mutant_ahb_hrdata, mutant_ahb_hresp, mutant_scan_out};

    longint      core_edges = 0;
    longint      first_core_difference = -1;
    int          differences = 0;

    always @(posedge core_clk) core_edges <= core_edges + 1;

    always @(negedge core_clk) begin
        if (core_design !== core_mutant) report("core", core_design ^ core_mutant);
    end

    always @(negedge hclk) begin
        if (host_design !== host_mutant) report("host", {646'd0, host_design ^ host_mutant});
    end

    task automatic report(string side, logic [1+512+1+1+167:0] change);
        differences++;
        if (first_core_difference < 0) first_core_difference = core_edges;
        if (differences <= 5)
            $display("MUTANT DIFFERS t=%0.3f ns core edge %0d at the %s ports (changed bits %h)",
                     $realtime, core_edges, side, change);
    endtask

    // INSIDE THE INGEST
    // How often the two half free tests disagreed, and how often a tile's
    // first row of half 0 was waiting on them while they did.
    int          free_differs = 0;
    int          free_differs_read = 0;

    always @(posedge core_clk) begin
        if (u_design.u_ingest.half_free[0] !== u_mutant.u_ingest.half_free[0]) begin
            free_differs++;
            if (u_design.u_ingest.check_valid && u_design.u_ingest.row_first && !u_design.u_ingest.row_half)
                free_differs_read++;
        end
    end

    final begin
        $display("MUTANT half_free[0] differed in %0d cycles, %0d of them with a first row of half 0 waiting",
                 free_differs, free_differs_read);
        if (differences == 0)
            $display("MUTANT SAME at every port over %0d core edges", core_edges);
        else
            $display("MUTANT DIFFERS in %0d samples, first at core edge %0d", differences, first_core_difference);
    end

endmodule
