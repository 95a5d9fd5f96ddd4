// Reads held tiles row by row in windows, looks up degrees and feeds the sorter.
module rbp_readout #(
    parameter SORT_WINDOW = 32,
    parameter CREDIT_TEST_CYCLES = 1,
    parameter READ_CYCLES = 2,
    parameter LOOKUP_CYCLES = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    // tiles written
    input  wire         tile_end,       // last row of a tile written this cycle
    input  wire         tile_end_half,
    input  wire [7:0]   tile_end_row,

    // progress to ingest
    output wire         row_read,
    output wire         read_done,
    output wire         read_done_half,

    // tile buffer
    output reg          read_enable,
    output reg          read_half,
    output reg  [7:0]   read_address,
    input  wire [511:0] read_records,

    // degree lookups
    output reg          lookup_valid,
    output wire         lookup_half,
    output wire [7:0]   lookup_keep,
    output wire [71:0]  lookup_index,
    input  wire [63:0]  lookup_degrees,

    // sorter
    input  wire         window_credit,
    output reg          window_issue,
    output reg          row_valid,
    output reg  [511:0] row_records,
    output wire [63:0]  row_degrees,
    output reg          row_window_last,
    output reg          row_tile_first,
    output reg          row_tile_last
);

    localparam integer WINDOW_ROWS = SORT_WINDOW / 8;
    localparam [1:0] LAST_WINDOW_ROW = WINDOW_ROWS[1:0] - 2'd1;

    // STAGE CHECK
    generate
        if (CREDIT_TEST_CYCLES != 1 || READ_CYCLES != 2 || LOOKUP_CYCLES != 2) begin : g_stage_mismatch
            $error("rbp_readout: stage counts of the top differ from the row pipeline");
        end
    endgenerate

    // TILES WAITING
    reg  [1:0]   waiting;
    reg  [7:0]   waiting_row_a;
    reg  [7:0]   waiting_row_b;
    reg          next_half;

    wire         next_ready = waiting[next_half] | (tile_end & (tile_end_half == next_half));
    wire [7:0]   next_last_row = waiting[next_half] ? (next_half ? waiting_row_b : waiting_row_a) : tile_end_row;

    // ROW SEQUENCE
    // read_address is the row read this cycle when read_enable is high, and
    // otherwise the next row of the tile in progress.
    reg          active;
    reg  [7:0]   last_row;
    reg  [1:0]   window_row;

    wire         tile_last = read_enable & (read_address == last_row);
    wire         window_last = read_enable & (tile_last | (window_row == LAST_WINDOW_ROW));
    wire         rows_left = active & ~tile_last;
    wire         can_issue = window_credit & ~window_issue;
    wire         continue_window = read_enable & ~window_last;
    wire         next_window = ~continue_window & rows_left & can_issue;
    wire         next_tile = ~continue_window & ~rows_left & next_ready & can_issue;
    wire [7:0]   following_row = read_enable ? read_address + 8'd1 : read_address;

    assign row_read = read_enable;
    assign read_done = tile_last;
    assign read_done_half = read_half;

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            read_enable <= 1'b0;
            window_issue <= 1'b0;
            next_half <= 1'b0;
            waiting <= 2'd0;
        end else begin
            active <= next_tile | rows_left;
            read_enable <= continue_window | next_window | next_tile;
            window_issue <= next_window | next_tile;
            if (next_tile)
                next_half <= ~next_half;
            waiting[0] <= (waiting[0] | (tile_end & ~tile_end_half)) & ~(next_tile & ~next_half);
            waiting[1] <= (waiting[1] | (tile_end & tile_end_half)) & ~(next_tile & next_half);
        end
    end

    always @(posedge clk) begin
        if (next_tile) begin
            read_half <= next_half;
            last_row <= next_last_row;
            read_address <= 8'd0;
            window_row <= 2'd0;
        end else if (continue_window) begin
            read_address <= read_address + 8'd1;
            window_row <= window_row + 2'd1;
        end else begin
            read_address <= following_row;
            window_row <= 2'd0;
        end
        if (tile_end & ~tile_end_half)
            waiting_row_a <= tile_end_row;
        if (tile_end & tile_end_half)
            waiting_row_b <= tile_end_row;
    end

    always @(posedge clk) begin
        if (rst_n)
            assert (!(tile_end & waiting[tile_end_half]));
    end

    // ROW PIPELINE
    // Edge r reads the macros, r+1 registers the row, r+2 reads the degree
    // counters, r+3 registers degrees and row for the sorter.
    reg          read_valid;
    reg          read_data_half;
    reg          read_tile_first;
    reg          read_tile_last;
    reg          read_window_last;
    reg          lookup_data_half;
    reg          lookup_tile_first;
    reg          lookup_tile_last;
    reg          lookup_window_last;
    reg  [511:0] lookup_records;
    reg          degree_valid;
    reg          degree_tile_first;
    reg          degree_tile_last;
    reg          degree_window_last;
    reg  [511:0] degree_records;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            lookup_valid <= 1'b0;
            degree_valid <= 1'b0;
            row_valid <= 1'b0;
        end else begin
            read_valid <= read_enable;
            lookup_valid <= read_valid;
            degree_valid <= lookup_valid;
            row_valid <= degree_valid;
        end
    end

    always @(posedge clk) begin
        read_data_half <= read_half;
        read_tile_first <= read_address == 8'd0;
        read_tile_last <= tile_last;
        read_window_last <= window_last;
        lookup_data_half <= read_data_half;
        lookup_tile_first <= read_tile_first;
        lookup_tile_last <= read_tile_last;
        lookup_window_last <= read_window_last;
        lookup_records <= read_records;
        degree_tile_first <= lookup_tile_first;
        degree_tile_last <= lookup_tile_last;
        degree_window_last <= lookup_window_last;
        degree_records <= lookup_records;
        row_tile_first <= degree_tile_first;
        row_tile_last <= degree_tile_last;
        row_window_last <= degree_window_last;
        row_records <= degree_records;
    end

    assign lookup_half = lookup_data_half;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_lookup
            assign lookup_keep[slot] = lookup_records[64*slot+63];
            assign lookup_index[9*slot+8:9*slot] = lookup_records[64*slot+11:64*slot+3];
        end
    endgenerate

    assign row_degrees = lookup_degrees;

endmodule
