// Stand-in top whose output valid flag is a register that no reset clears.
module forestay_rbp (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [511:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,
    output reg  [511:0] m_axis_tdata,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output reg          m_axis_tlast,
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

    reg ready;

    always @(posedge core_clk)
        ready <= core_rst_n;

    // The fault: m_axis_tvalid holds its own value until a beat arrives.
    always @(posedge core_clk) begin
        if (s_axis_tvalid && ready) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tdata <= s_axis_tdata;
            m_axis_tlast <= s_axis_tlast;
        end else if (m_axis_tvalid && m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
        end
    end

    assign s_axis_tready = ready;
    assign m_axis_tuser = 167'd0;
    assign ahb_hreadyout = 1'b1;
    assign ahb_hrdata = 32'd0;
    assign ahb_hresp = 1'b0;
    assign scan_out = 16'd0;

endmodule
