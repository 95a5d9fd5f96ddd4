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
    output wire         counts_valid,   // the planner registers counts and size
    output wire [323:0] counts,         // offset o in bits 12o+11:12o
    output wire [11:0]  work,           // kept records of the tile
    output wire [11:0]  tile_size
);

    // ROW HITS
    // One bit for each offset and slot, and the row's kept bits. They are
    // counted in the next stage, beside the running sums, to keep the record
    // checks and the wide fanout of the row register off the adder trees.
    reg  [7:0]   row_hit [0:26];
    reg          step_valid;
    reg  [26:0]  step_first;            // one copy for each offset
    reg          step_last;
    reg  [11:0]  step_size;
    reg  [7:0]   step_keep;

    genvar offset;
    generate
        for (offset = 0; offset < 27; offset = offset + 1) begin : g_row
            genvar slot;
            for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
                always @(posedge clk) begin
                    row_hit[offset][slot] <= row_keep[slot] & (row_offsets[5*slot+4:5*slot] == offset);
                end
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
        step_first <= {27{row_first}};
        step_last <= row_last;
        step_size <= row_tile_size;
        step_keep <= row_keep;
    end

    // TILE COUNTS
    // The running counts restart at a tile's first row. At its last row the
    // totals go to the planner in the same cycle, so the next tile can start
    // at once.
    reg  [11:0]  running [0:26];

    generate
        for (offset = 0; offset < 27; offset = offset + 1) begin : g_tile
            wire [7:0]  hit = row_hit[offset];
            wire [3:0]  row_count = {3'd0, hit[0]} + {3'd0, hit[1]} + {3'd0, hit[2]} + {3'd0, hit[3]} +
                                    {3'd0, hit[4]} + {3'd0, hit[5]} + {3'd0, hit[6]} + {3'd0, hit[7]};
            wire [11:0] base = step_first[offset] ? 12'd0 : running[offset];
            wire [11:0] total = base + {8'd0, row_count};

            always @(posedge clk) begin
                if (step_valid)
                    running[offset] <= total;
            end

            assign counts[12*offset+11:12*offset] = total;
        end
    endgenerate

    // TILE WORK
    // W goes with the counts, so the planner need not wait for its prefix sums.
    reg  [11:0]  running_work;
    wire [3:0]   step_kept = {3'd0, step_keep[0]} + {3'd0, step_keep[1]} + {3'd0, step_keep[2]} + {3'd0, step_keep[3]} +
                             {3'd0, step_keep[4]} + {3'd0, step_keep[5]} + {3'd0, step_keep[6]} + {3'd0, step_keep[7]};
    wire [11:0]  work_base = step_first[0] ? 12'd0 : running_work;
    wire [11:0]  work_total = work_base + {8'd0, step_kept};

    always @(posedge clk) begin
        if (step_valid)
            running_work <= work_total;
    end

    assign work = work_total;
    assign counts_valid = step_valid & step_last;
    assign tile_size = step_size;

endmodule
