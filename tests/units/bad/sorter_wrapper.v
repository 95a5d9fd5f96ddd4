// Sorter with the faults that the unit tests must detect, all off by default.
module rbp_sorter #(
    parameter SORT_WINDOW = 32,
    parameter FILL_CYCLES = 4,
    parameter NETWORK_LEVELS = 15,
    parameter RANK_CYCLES = 2,
    parameter QUEUE_CYCLES = 1,
    parameter SELECT_CYCLES = 1,
    parameter OUTPUT_CYCLES = 1,
    parameter CREDIT_RETURN_CYCLES = 1,
    parameter CREDITS = 10
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    output wire         window_credit,
    input  wire         window_issue,
    input  wire         row_valid,
    input  wire [511:0] row_records,
    input  wire [63:0]  row_degrees,
    input  wire         row_window_last,
    input  wire         row_tile_first,
    input  wire         row_tile_last,

    input  wire         plan_valid,
    input  wire [164:0] plan_data,
    output wire         plan_taken,

    output wire [511:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,
    output wire [166:0] m_axis_tuser
);

    localparam CREDIT_STUCK = 0;    // window_credit stays high with no credit left

    wire core_credit;

    rbp_sorter_core #(
        .SORT_WINDOW          (SORT_WINDOW),
        .FILL_CYCLES          (FILL_CYCLES),
        .NETWORK_LEVELS       (NETWORK_LEVELS),
        .RANK_CYCLES          (RANK_CYCLES),
        .QUEUE_CYCLES         (QUEUE_CYCLES),
        .SELECT_CYCLES        (SELECT_CYCLES),
        .OUTPUT_CYCLES        (OUTPUT_CYCLES),
        .CREDIT_RETURN_CYCLES (CREDIT_RETURN_CYCLES),
        .CREDITS              (CREDITS)
    ) u_core (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .window_credit   (core_credit),
        .window_issue    (window_issue),
        .row_valid       (row_valid),
        .row_records     (row_records),
        .row_degrees     (row_degrees),
        .row_window_last (row_window_last),
        .row_tile_first  (row_tile_first),
        .row_tile_last   (row_tile_last),
        .plan_valid      (plan_valid),
        .plan_data       (plan_data),
        .plan_taken      (plan_taken),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tuser    (m_axis_tuser)
    );

    assign window_credit = core_credit | (CREDIT_STUCK != 0);

    // The credit-loop bench reads the formatter's credit return by its path.
    if (1) begin : u_formatter
        wire credit_return = u_core.u_formatter.credit_return;
    end

endmodule
