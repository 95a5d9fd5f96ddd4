// Per-offset counts of kept records, handed to the planner at the end of each tile.
module rbp_offset_histogram (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         row_write,
    input  wire         row_first,
    input  wire         row_last,
    input  wire [7:0]   row_keep,
    input  wire [39:0]  row_offsets,    // slot s in bits 5s+4:5s
    input  wire [11:0]  row_tile_size,
    output reg          counts_valid,
    output reg  [323:0] counts,         // offset o in bits 12o+11:12o
    output reg  [11:0]  tile_size
);

    // ROW COUNTS
    // Number of kept records of the row for each offset.
    reg  [3:0]   row_count [0:26];
    reg          step_valid;
    reg          step_first;
    reg          step_last;
    reg  [11:0]  step_size;

    genvar offset;
    generate
        for (offset = 0; offset < 27; offset = offset + 1) begin : g_row
            wire [7:0] hit;
            genvar slot;
            for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
                assign hit[slot] = row_keep[slot] & (row_offsets[5*slot+4:5*slot] == offset);
            end

            always @(posedge clk) begin
                row_count[offset] <= {3'd0, hit[0]} + {3'd0, hit[1]} + {3'd0, hit[2]} + {3'd0, hit[3]} +
                                     {3'd0, hit[4]} + {3'd0, hit[5]} + {3'd0, hit[6]} + {3'd0, hit[7]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            step_valid <= 1'b0;
        else
            step_valid <= row_write;
    end

    always @(posedge clk) begin
        step_first <= row_first;
        step_last <= row_last;
        step_size <= row_tile_size;
    end

    // TILE COUNTS
    // The running counts restart at a tile's first row, and the totals are
    // copied out at its last row, so the next tile can start at once.
    reg  [11:0]  running [0:26];

    generate
        for (offset = 0; offset < 27; offset = offset + 1) begin : g_tile
            wire [11:0] base = step_first ? 12'd0 : running[offset];
            wire [11:0] total = base + {8'd0, row_count[offset]};

            always @(posedge clk) begin
                if (step_valid)
                    running[offset] <= total;
                if (step_valid & step_last)
                    counts[12*offset+11:12*offset] <= total;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            counts_valid <= 1'b0;
        else
            counts_valid <= step_valid & step_last;
    end

    always @(posedge clk) begin
        if (step_valid & step_last)
            tile_size <= step_size;
    end

endmodule
