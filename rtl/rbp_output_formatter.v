// Beat sequencing, tile markers and plan, skid buffer and east output register.
module rbp_output_formatter #(
    parameter ROW_BITS = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,

    input  wire                head_valid,
    input  wire [ROW_BITS+1:0] head_meta,       // tile first, tile last, rows - 1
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

    localparam [ROW_BITS-1:0] ONE = 1;
    localparam BEAT_WIDTH = 512 + 167 + 2;

    // BEAT SEQUENCER
    reg  [ROW_BITS-1:0] beat_q;
    reg                 stall_q;

    wire                head_tile_first = head_meta[ROW_BITS+1];
    wire                head_tile_last = head_meta[ROW_BITS];
    wire [ROW_BITS-1:0] head_last_beat = head_meta[ROW_BITS-1:0];
    wire                issue = head_valid & ~stall_q;
    wire                window_first = beat_q == {ROW_BITS{1'b0}};
    wire                window_end = beat_q == head_last_beat;
    wire                tile_first = head_tile_first & window_first;

    always @(posedge clk) begin
        if (!rst_n)
            beat_q <= {ROW_BITS{1'b0}};
        else if (issue)
            beat_q <= window_end ? {ROW_BITS{1'b0}} : beat_q + ONE;
    end

    assign pop = issue & window_end;
    assign beat = beat_q;
    assign plan_taken = issue & tile_first;

    // The planner registers each tile's plan before the tile's first beat
    // is issued, so the sequencer never waits for it.
    always @(posedge clk) begin
        if (rst_n && plan_taken)
            assert (plan_valid);
    end

    // MARKERS AND PLAN
    reg                 issued_q;
    reg  [166:0]        user_q;
    reg                 last_q;
    reg                 window_last_q;

    always @(posedge clk) begin
        if (!rst_n)
            issued_q <= 1'b0;
        else
            issued_q <= issue;
    end

    always @(posedge clk) begin
        user_q <= {plan_data & {165{tile_first}}, window_first, tile_first};
        last_q <= head_tile_last & window_end;
        window_last_q <= window_end;
    end

    wire [BEAT_WIDTH-1:0] incoming = {window_last_q, last_q, user_q, beat_records};

    // SKID BUFFER
    // The stall is registered, so a beat issued while the stall rises still
    // arrives. Two entries hold it and the beat already on its way.
    reg  [1:0]            skid_count_q;
    reg                   skid_read_q;
    reg                   skid_write_q;
    reg                   output_valid_q;
    wire [BEAT_WIDTH-1:0] skid_beat [0:1];

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_skid
            localparam [0:0]      ENTRY = e;

            wire                  entry_clk;
            reg  [BEAT_WIDTH-1:0] entry_q;

            rbp_clock_gate u_gate (
                .clk         (clk),
                .enable      (issued_q & (skid_write_q == ENTRY)),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry_q <= incoming;

            assign skid_beat[e] = entry_q;
        end
    endgenerate

    wire                  skid_busy = skid_count_q != 2'd0;
    wire [BEAT_WIDTH-1:0] skid_head = skid_beat[skid_read_q];
    wire                  output_free = ~output_valid_q | m_axis_tready;
    wire                  output_load = output_free & (skid_busy | issued_q);
    wire                  skid_pop = output_free & skid_busy;
    wire                  skid_push = issued_q & ~(output_free & ~skid_busy);
    wire [BEAT_WIDTH-1:0] next_beat = skid_busy ? skid_head : incoming;
    wire [1:0]            skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_count_q <= 2'd0;
            skid_read_q <= 1'b0;
            skid_write_q <= 1'b0;
            stall_q <= 1'b0;
            output_valid_q <= 1'b0;
        end else begin
            skid_count_q <= skid_count_next;
            if (skid_pop)
                skid_read_q <= ~skid_read_q;
            if (skid_push)
                skid_write_q <= ~skid_write_q;
            stall_q <= ({1'b0, skid_count_next} + {2'b00, issue}) >= 3'd2;
            if (output_free)
                output_valid_q <= skid_busy | issued_q;
        end
    end

    // OUTPUT REGISTER
    // m_axis_tready reaches the load enables directly. The register is not
    // clock-gated, because a gate sits early in the clock tree and would need
    // the enable long before the east budget delivers it.
    reg  [511:0] data_q;
    reg  [166:0] out_user_q;
    reg          out_last_q;

    always @(posedge clk) begin
        if (output_load) begin
            data_q <= next_beat[511:0];
            out_user_q <= next_beat[678:512];
            out_last_q <= next_beat[679];
        end
    end

    // CREDIT RETURN
    // Registered to keep m_axis_tready off the credit counter. The sorter
    // counts this cycle in its credit loop.
    reg          credit_return_q;

    always @(posedge clk) begin
        if (!rst_n)
            credit_return_q <= 1'b0;
        else
            credit_return_q <= output_load & next_beat[680];
    end

    assign credit_return = credit_return_q;

    assign m_axis_tdata = data_q;
    assign m_axis_tvalid = output_valid_q;
    assign m_axis_tlast = out_last_q;
    assign m_axis_tuser = out_user_q;

endmodule
