// Beat sequencing, tile markers and plan, and the east output entries.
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
    localparam BEAT_WIDTH = 512 + 167 + 1;
    localparam ENTRIES = 3;
    localparam [2:0] ENTRY_COUNT = ENTRIES;
    localparam SLICES = 34;
    localparam SLICE_WIDTH = BEAT_WIDTH / SLICES;
    localparam [ENTRIES-1:0] FIRST = 1;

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

    wire [BEAT_WIDTH-1:0] incoming = {last_q, user_q, beat_records};

    // ENTRY POINTERS AND FLAGS
    // m_axis_tready reaches only the read pointers, the full flags and the
    // stall. Each of these flops gets two next values formed from flops, with
    // reset folded in, and m_axis_tready picks one of them in the last gate.
    reg  [ENTRIES-1:0] write_q;     // one-hot
    reg  [ENTRIES-1:0] read_q;      // one-hot
    reg  [ENTRIES-1:0] full_q;

    wire [ENTRIES-1:0] write_entry = write_q & {ENTRIES{issued_q}};
    wire [ENTRIES-1:0] read_moved = {read_q[ENTRIES-2:0], read_q[ENTRIES-1]};
    wire [ENTRIES-1:0] read_if_ready = !rst_n ? FIRST : m_axis_tvalid ? read_moved : read_q;
    wire [ENTRIES-1:0] read_if_idle = !rst_n ? FIRST : read_q;
    wire [ENTRIES-1:0] full_filled = full_q | write_entry;
    wire [ENTRIES-1:0] full_if_ready = {ENTRIES{rst_n}} & full_filled & ~(read_q & {ENTRIES{m_axis_tvalid}});
    wire [ENTRIES-1:0] full_if_idle = {ENTRIES{rst_n}} & full_filled;

    always @(posedge clk) begin
        if (!rst_n)
            write_q <= FIRST;
        else if (issued_q)
            write_q <= {write_q[ENTRIES-2:0], write_q[ENTRIES-1]};
    end

    always @(posedge clk) begin
        read_q <= m_axis_tready ? read_if_ready : read_if_idle;
        full_q <= m_axis_tready ? full_if_ready : full_if_idle;
    end

    always @(posedge clk) begin
        if (rst_n && issued_q)
            assert ((full_q & write_q) == {ENTRIES{1'b0}});
    end

    // STALL
    // The stall is registered, so a beat issued as it rises still arrives a
    // cycle later. It rises when the entries held, the beat arriving and the
    // beat being issued would fill every entry.
    reg  [2:0] held;
    integer    k;

    always @* begin
        held = 3'd0;
        for (k = 0; k < ENTRIES; k = k + 1)
            held = held + {2'b00, full_q[k]};
    end

    wire [2:0] pending = held + {2'b00, issued_q} + {2'b00, issue};
    wire       stall_kept = pending >= ENTRY_COUNT;
    wire       stall_sent = pending > ENTRY_COUNT;
    wire       stall_if_ready = rst_n & (m_axis_tvalid ? stall_sent : stall_kept);
    wire       stall_if_idle = rst_n & stall_kept;

    always @(posedge clk)
        stall_q <= m_axis_tready ? stall_if_ready : stall_if_idle;

    // OUTPUT ENTRIES
    wire [BEAT_WIDTH-1:0] entry_beat [0:ENTRIES-1];

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            wire                  entry_clk;
            reg  [BEAT_WIDTH-1:0] entry_q;

            rbp_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_entry[e]),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry_q <= incoming;

            assign entry_beat[e] = entry_q;
        end
    endgenerate

    // PORT MULTIPLEXER
    // Each slice of the beat has its own copy of the read pointer, so that a
    // select flop drives few multiplexer gates. With a single pointer its
    // fan-out tree alone missed the output budget in synthesis.
    wire [BEAT_WIDTH-1:0] head_beat;

    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : g_slice
            reg  [ENTRIES-1:0]     select_q;
            reg  [SLICE_WIDTH-1:0] slice;
            integer                j;

            wire [ENTRIES-1:0]     select_moved = {select_q[ENTRIES-2:0], select_q[ENTRIES-1]};
            wire [ENTRIES-1:0]     select_if_ready = !rst_n ? FIRST : m_axis_tvalid ? select_moved : select_q;
            wire [ENTRIES-1:0]     select_if_idle = !rst_n ? FIRST : select_q;

            always @(posedge clk)
                select_q <= m_axis_tready ? select_if_ready : select_if_idle;

            always @(posedge clk) begin
                if (rst_n)
                    assert (select_q == read_q);
            end

            always @* begin
                slice = {SLICE_WIDTH{1'b0}};
                for (j = 0; j < ENTRIES; j = j + 1) begin
                    if (select_q[j])
                        slice = slice | entry_beat[j][s*SLICE_WIDTH +: SLICE_WIDTH];
                end
            end

            assign head_beat[s*SLICE_WIDTH +: SLICE_WIDTH] = slice;
        end
    endgenerate

    assign m_axis_tdata = head_beat[511:0];
    assign m_axis_tuser = head_beat[678:512];
    assign m_axis_tlast = head_beat[679];
    assign m_axis_tvalid = |(full_q & read_q);

    // CREDIT RETURN
    // Returned the cycle after the window's last beat is written into an
    // entry. The beat's records left the store row at that edge, and its
    // queue entry was popped when the beat was issued, so both are free.
    // Under back-pressure the credit can come back before the beat leaves,
    // which is safe because the stall, not the credits, guards the entries.
    reg                   credit_return_q;

    always @(posedge clk) begin
        if (!rst_n)
            credit_return_q <= 1'b0;
        else
            credit_return_q <= issued_q & window_last_q;
    end

    assign credit_return = credit_return_q;

endmodule
