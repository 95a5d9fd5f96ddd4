module row_index_side #(
    parameter RESET_CYCLES = 16,
    parameter BAD = 0
) (
    input  wire         clk,
    input  wire         rst_n_free,
    input  wire         tile_end,
    input  wire         tile_end_half,
    input  wire [7:0]   tile_end_row,
    input  wire         window_credit,
    input  wire [511:0] read_records,
    input  wire [63:0]  lookup_degrees
);

    // RESET
    reg  [4:0]   cycle = 5'd0;
    wire         started = cycle != 5'd0;

    always @(posedge clk)
        if (cycle != RESET_CYCLES[4:0])
            cycle <= cycle + 5'd1;

    wire         rst_n = (cycle == RESET_CYCLES[4:0]) & rst_n_free;

    // READOUT
    // Tile ends, credits and data are free inputs, which covers every ingest
    // and sorter that can stand behind them.
    wire         row_valid;
    wire         row_window_last;

    rbp_readout #(.SORT_WINDOW(16)) u_readout (
        .clk             (clk),
        .rst_n           (rst_n),
        .tile_end        (tile_end),
        .tile_end_half   (tile_end_half),
        .tile_end_row    (tile_end_row),
        .row_read        (),
        .read_done       (),
        .read_done_half  (),
        .read_enable     (),
        .read_half       (),
        .read_address    (),
        .read_records    (read_records),
        .lookup_valid    (),
        .lookup_half     (),
        .lookup_keep     (),
        .lookup_index    (),
        .lookup_degrees  (lookup_degrees),
        .window_credit   (window_credit),
        .window_issue    (),
        .row_valid       (row_valid),
        .row_records     (),
        .row_degrees     (),
        .row_window_last (row_window_last),
        .row_tile_first  (),
        .row_tile_last   ()
    );

    // SORTER ROW INDEX
    // At 16 keys the sorter's row_index_q is one bit. It is reset with the
    // readout and is 1 exactly after a row that did not end its window.
    reg          window_open;

    always @(posedge clk)
        if (!rst_n)
            window_open <= 1'b0;
        else if (row_valid)
            window_open <= ~row_window_last;

    // GUARANTEE
    // The bad case claims that a window never starts with a row that leaves
    // it open, which the readout does in every window of two rows.
    always @(*)
        if (started)
            assert (!(row_valid & ~row_window_last & (BAD ? ~window_open : window_open)));

endmodule
