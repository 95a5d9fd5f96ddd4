// Back half of Forestay-RBP: window sort, record store and east stream.
module rbp_sorter #(
    parameter SORT_WINDOW = 32,
    parameter FILL_CYCLES = 4,
    parameter NETWORK_LEVELS = 15,
    parameter RANK_CYCLES = 2,
    parameter QUEUE_CYCLES = 1,
    parameter SELECT_CYCLES = 1,
    parameter OUTPUT_CYCLES = 1,
    parameter CREDIT_RETURN_CYCLES = 1,
    parameter CREDITS = 10              // windows in flight, also store slots and queue entries
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    output reg          window_credit,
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

    // Only 16 and 32 keys are supported
    localparam ROWS = SORT_WINDOW / 8;
    localparam ROW_BITS = (SORT_WINDOW == 32) ? 2 : 1;
    localparam ORDER = (SORT_WINDOW == 32) ? 5 : 4;
    localparam LEVELS = ORDER * (ORDER + 1) / 2;
    localparam KEY_WIDTH = 12 + ROW_BITS;
    localparam META_WIDTH = 2 + ROW_BITS;
    localparam SELECT_WIDTH = SORT_WINDOW * ROW_BITS;

    localparam COUNT_BITS = $clog2(CREDITS + 1);
    localparam [COUNT_BITS-1:0] CREDITS_INIT = CREDITS[COUNT_BITS-1:0];
    localparam [ROW_BITS-1:0] ONE = 1;

    // STAGE CHECK
    // The top derives the hold threshold and the credits from these counts.
    generate
        if (FILL_CYCLES != ROWS || NETWORK_LEVELS != LEVELS || RANK_CYCLES != 2 || QUEUE_CYCLES != 1
            || SELECT_CYCLES != 1 || OUTPUT_CYCLES != 1 || CREDIT_RETURN_CYCLES != 1) begin : g_stage_mismatch
            $error("rbp_sorter: stage counts of the top differ from the sorter's units");
        end
    endgenerate

    // WINDOW CREDITS
    reg  [COUNT_BITS-1:0] credit_count_q;
    wire                  credit_return;
    wire [COUNT_BITS-1:0] credit_count_next = credit_count_q - {{(COUNT_BITS-1){1'b0}}, window_issue}
                                            + {{(COUNT_BITS-1){1'b0}}, credit_return};

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_count_q <= CREDITS_INIT;
            window_credit <= 1'b1;
        end else begin
            credit_count_q <= credit_count_next;
            window_credit <= credit_count_next != {COUNT_BITS{1'b0}};
        end
    end

    always @(posedge clk) begin
        if (rst_n && window_issue)
            assert (credit_count_q != {COUNT_BITS{1'b0}});
    end

    // ROW POSITION
    reg  [ROW_BITS-1:0] row_index_q;
    reg  [CREDITS-1:0]  store_slot_q;
    reg                 window_tile_first_q;
    wire                window_end = row_valid & row_window_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_index_q <= {ROW_BITS{1'b0}};
            store_slot_q <= {{(CREDITS-1){1'b0}}, 1'b1};
        end else if (row_valid) begin
            row_index_q <= row_window_last ? {ROW_BITS{1'b0}} : row_index_q + ONE;
            if (row_window_last)
                store_slot_q <= {store_slot_q[CREDITS-2:0], store_slot_q[CREDITS-1]};
        end
    end

    always @(posedge clk) begin
        if (row_valid && row_index_q == {ROW_BITS{1'b0}})
            window_tile_first_q <= row_tile_first;
    end

    always @(posedge clk) begin
        if (rst_n && row_valid) begin
            assert (row_window_last || row_index_q != {ROW_BITS{1'b1}});
            assert (row_window_last || !row_tile_last);
        end
    end

    // WINDOW KEYS
    // Rows after the last row of a short window are filled with null keys of
    // the highest degree. Their row numbers are above every real row, so they
    // rank after the window's own nulls and are never sent.
    wire [SORT_WINDOW*KEY_WIDTH-1:0] window_keys;
    reg                              window_valid_q;
    reg  [META_WIDTH-1:0]            window_meta_q;
    wire                             meta_clk;

    genvar row;
    genvar bank;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            localparam [ROW_BITS-1:0] ROW = row;

            wire         row_clk;
            wire         row_here = row_index_q == ROW;
            wire         row_pad;
            reg  [71:0]  keys_q;
            wire [71:0]  keys_next;

            for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
                localparam [2:0] BANK = bank;

                assign keys_next[bank*9 +: 9] = row_here
                    ? {~row_records[bank*64+63], row_degrees[bank*8 +: 8]}
                    : 9'h1ff;
                assign window_keys[(row*8+bank)*KEY_WIDTH +: KEY_WIDTH] = {keys_q[bank*9 +: 9], BANK, ROW};
            end

            if (row == 0) begin : g_first
                assign row_pad = 1'b0;
            end else begin : g_later
                assign row_pad = row_window_last & (row_index_q < ROW);
            end

            rbp_clock_gate u_gate (
                .clk         (clk),
                .enable      (row_valid & (row_here | row_pad)),
                .test_enable (test_mode),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk)
                keys_q <= keys_next;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            window_valid_q <= 1'b0;
        else
            window_valid_q <= window_end;
    end

    rbp_clock_gate u_gate_meta (
        .clk         (clk),
        .enable      (window_end),
        .test_enable (test_mode),
        .gated_clk   (meta_clk)
    );

    always @(posedge meta_clk) begin
        window_meta_q <= {
            row_index_q == {ROW_BITS{1'b0}} ? row_tile_first : window_tile_first_q,
            row_tile_last,
            row_index_q
        };
    end

    // SORT AND RANK
    wire                             sorted_valid;
    wire [SORT_WINDOW*KEY_WIDTH-1:0] sorted_keys;
    wire [META_WIDTH-1:0]            sorted_meta;
    wire                             ranked_valid;
    wire [SELECT_WIDTH-1:0]          ranked_select;
    wire [META_WIDTH-1:0]            ranked_meta;

    rbp_sort_network #(
        .KEYS       (SORT_WINDOW),
        .KEY_WIDTH  (KEY_WIDTH),
        .META_WIDTH (META_WIDTH)
    ) u_network (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .in_valid  (window_valid_q),
        .in_keys   (window_keys),
        .in_meta   (window_meta_q),
        .out_valid (sorted_valid),
        .out_keys  (sorted_keys),
        .out_meta  (sorted_meta)
    );

    rbp_sort_rank #(
        .KEYS       (SORT_WINDOW),
        .KEY_WIDTH  (KEY_WIDTH),
        .META_WIDTH (META_WIDTH)
    ) u_rank (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .in_valid   (sorted_valid),
        .in_keys    (sorted_keys),
        .in_meta    (sorted_meta),
        .out_valid  (ranked_valid),
        .out_select (ranked_select),
        .out_meta   (ranked_meta)
    );

    // ORDERS AND RECORDS
    // Queue entry k and store slot k belong to the same window, since both
    // advance once a window in arrival order.
    wire                              head_valid;
    wire [META_WIDTH-1:0]             head_meta;
    wire                              pop;
    wire [CREDITS-1:0]                read_slot;
    wire [CREDITS*SELECT_WIDTH-1:0]   entry_select;
    wire [CREDITS*ROWS*512-1:0]       store_rows;
    wire [ROW_BITS-1:0]               beat;
    wire [511:0]                      beat_records;

    rbp_order_queue #(
        .ENTRIES      (CREDITS),
        .SELECT_WIDTH (SELECT_WIDTH),
        .META_WIDTH   (META_WIDTH)
    ) u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .write_valid  (ranked_valid),
        .write_select (ranked_select),
        .write_meta   (ranked_meta),
        .pop          (pop),
        .head_valid   (head_valid),
        .head_meta    (head_meta),
        .read_slot    (read_slot),
        .entry_select (entry_select)
    );

    rbp_window_store #(
        .SLOTS    (CREDITS),
        .ROWS     (ROWS),
        .ROW_BITS (ROW_BITS)
    ) u_store (
        .clk           (clk),
        .test_mode     (test_mode),
        .write_valid   (row_valid),
        .write_slot    (store_slot_q),
        .write_row     (row_index_q),
        .write_records (row_records),
        .rows          (store_rows)
    );

    rbp_output_crossbar #(
        .SLOTS    (CREDITS),
        .ROWS     (ROWS),
        .ROW_BITS (ROW_BITS)
    ) u_crossbar (
        .clk          (clk),
        .entry_select (entry_select),
        .read_slot    (read_slot),
        .beat         (beat),
        .store_rows   (store_rows),
        .beat_records (beat_records)
    );

    // EAST STREAM
    rbp_output_formatter #(
        .ROW_BITS (ROW_BITS)
    ) u_formatter (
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
        .credit_return (credit_return),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser)
    );

endmodule
