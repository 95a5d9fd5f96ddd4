// Output formatter with the faults that the unit tests must detect, all off by default.
module rbp_output_formatter #(
    parameter ROW_BITS = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,

    input  wire                head_valid,
    input  wire [ROW_BITS+1:0] head_meta,
    output wire                pop,
    output wire [ROW_BITS-1:0] beat,
    input  wire [511:0]        beat_records,

    input  wire                plan_valid,
    input  wire [164:0]        plan_data,
    output wire                plan_taken,

    output wire                credit_return,

    output wire [511:0]        m_axis_tdata,
    output wire                m_axis_tvalid,
    input  wire                m_axis_tready,
    output wire                m_axis_tlast,
    output wire [166:0]        m_axis_tuser
);

    localparam READY_IGNORED = 0;   // the formatter's own stage sees m_axis_tready always high
    localparam CREDIT_DELAY = 0;    // cycles added to every credit return
    localparam CREDIT_REPEAT = 0;   // every n-th credit is returned twice

    wire core_credit;

    rbp_output_formatter_core #(
        .ROW_BITS (ROW_BITS)
    ) u_core (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .head_valid    (head_valid),
        .head_meta     (head_meta),
        .pop           (pop),
        .beat          (beat),
        .beat_records  (beat_records),
        .plan_valid    (plan_valid),
        .plan_data     (plan_data),
        .plan_taken    (plan_taken),
        .credit_return (core_credit),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (READY_IGNORED ? 1'b1 : m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser)
    );

    // CREDIT FAULTS
    localparam REPEAT_EVERY = (CREDIT_REPEAT == 0) ? 1 : CREDIT_REPEAT;

    reg  [7:0] delay_q;
    reg  [7:0] count_q;
    reg        extra_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            delay_q <= 8'd0;
            count_q <= 8'd0;
            extra_q <= 1'b0;
        end else begin
            delay_q <= {delay_q[6:0], core_credit};
            if (core_credit)
                count_q <= count_q + 8'd1;
            extra_q <= core_credit && CREDIT_REPEAT != 0 && count_q % REPEAT_EVERY == 0;
        end
    end

    wire delayed = (CREDIT_DELAY == 0) ? core_credit : delay_q[(CREDIT_DELAY == 0) ? 0 : CREDIT_DELAY - 1];

    assign credit_return = delayed | extra_q;

endmodule
