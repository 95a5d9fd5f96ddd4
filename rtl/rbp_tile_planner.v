// Work plan of one tile from its per-offset record counts.
module rbp_tile_planner (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         counts_valid,
    input  wire [323:0] counts,
    input  wire [11:0]  work_total,     // kept records of the tile, W
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  tile_size,      // bits 5:0 are zero for every legal size
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         ready,
    output reg          plan_valid,
    output wire [164:0] plan_data,
    input  wire         plan_taken
);

    // SEQUENCE
    // One bit a cycle after counts_valid: prefix levels [4:0], size [0],
    // quota division [5:1], quota [6], cut division [11:7], clamp [12].
    // W arrives with the counts, so the quota is ready as the prefix sums end.
    reg  [12:0]  phase;
    reg          busy;
    reg          cut_active;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 13'd0;
            busy <= 1'b0;
            cut_active <= 1'b0;
            plan_valid <= 1'b0;
        end else begin
            phase <= {phase[11:0], counts_valid};
            busy <= counts_valid | (busy & ~phase[12]);
            cut_active <= |phase[10:6];
            plan_valid <= phase[12] | (plan_valid & ~plan_taken);
        end
    end

    assign ready = ~busy & ~plan_valid;

    // The front half holds a tile's last beat until the previous plan is taken.
    always @(posedge clk) begin
        if (rst_n & counts_valid)
            assert (ready);
    end

    wire [4:0]   prefix_level = phase[4:0];
    wire         size_step = phase[0];
    wire         quota_busy = |phase[5:1];
    wire         quota_step = phase[6];
    wire         clamp_step = phase[12];

    // TILE SIZE
    reg  [5:0]   size_select;           // one-hot tile_size[11:6]

    always @(posedge clk) begin
        if (counts_valid)
            size_select <= tile_size[11:6];
    end

    // DIVISOR
    // Inverted q << b for cut step b, and zero outside the cut steps so that the
    // lanes can OR it into their adder operand without a select.
    reg  [15:0]  divisor_inverse;
    wire         divisor_large = ~&divisor_inverse[15:12];
    reg  [11:0]  quota;
    reg  [5:0]   work_tiles;
    reg  [4:0]   last_tile;
    reg  [11:0]  work;
    reg  [9:0]   dividend_bits;         // quotient bits shift in at the bottom
    reg  [4:0]   remainder;

    // OFFSET LANES
    // Each lane holds its count, then its prefix sum, then the remainder of the
    // cut division. The prefix sums are a Sklansky tree spread over five cycles.
    // The last lane's sum feeds only its own cut division.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [323:0] partial_sums;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [134:0] cut_counts;
    genvar lane;
    genvar level;
    generate
        for (lane = 0; lane < 27; lane = lane + 1) begin : offset_lane
            localparam [4:0] LANE_BITS = lane;
            reg  [11:0] partial;
            reg  [4:0]  cut;
            wire [59:0] level_terms;
            wire [11:0] operand;
            wire [7:0]  total_low;
            wire [5:0]  total_high;
            wire [5:0]  total_high_carry;
            wire [12:0] total;
            wire        adds;
            wire        fits;

            for (level = 0; level < 5; level = level + 1) begin : tree_level
                if (((lane >> level) & 1) == 1) begin : source
                    assign level_terms[12*level +: 12] = {12{prefix_level[level]}} & partial_sums[12*(((lane >> level) << level) - 1) +: 12];
                end else begin : none
                    assign level_terms[12*level +: 12] = 12'd0;
                end
            end

            assign operand = level_terms[11:0] | level_terms[23:12] | level_terms[35:24] | level_terms[47:36] | level_terms[59:48] | divisor_inverse[11:0];

            // Carry select, because synthesis builds the thirteen-bit sum as one
            // ripple chain, which does not meet 689.6 ps once placed.
            assign total_low = {1'b0, partial[6:0]} + {1'b0, operand[6:0]} + {7'd0, cut_active};
            assign total_high = {1'b0, partial[11:7]} + {1'b0, operand[11:7]};
            assign total_high_carry = {1'b0, partial[11:7]} + {1'b0, operand[11:7]} + 6'd1;
            assign total = {total_low[7] ? total_high_carry : total_high, total_low[6:0]};

            assign adds = |(prefix_level & LANE_BITS);
            assign fits = total[12] & ~divisor_large;

            always @(posedge clk) begin
                if (counts_valid)
                    partial <= counts[12*lane +: 12];
                else if (adds | (cut_active & fits))
                    partial <= total[11:0];
            end

            always @(posedge clk) begin
                if (cut_active)
                    cut <= {cut[3:0], fits};
                else if (clamp_step & (cut > last_tile))
                    cut <= last_tile;
            end

            assign partial_sums[12*lane +: 12] = partial;
            assign cut_counts[5*lane +: 5] = cut;
        end
    endgenerate

    // WORK TILES
    // n = max(1, ceil(W / T)) with T a power of two, so a shift and a carry.
    always @(posedge clk) begin
        if (counts_valid)
            work <= work_total;
    end

    wire [5:0]   whole_tiles = ({6{size_select[0]}} & work[11:6])
                             | ({6{size_select[1]}} & {1'b0, work[11:7]})
                             | ({6{size_select[2]}} & {2'b0, work[11:8]})
                             | ({6{size_select[3]}} & {3'b0, work[11:9]})
                             | ({6{size_select[4]}} & {4'b0, work[11:10]})
                             | ({6{size_select[5]}} & {5'b0, work[11]});
    wire [10:0]  below_tile = {size_select[5], |size_select[5:4], |size_select[5:3], |size_select[5:2], |size_select[5:1], 6'b111111};
    wire         spill = |(work[10:0] & below_tile);
    wire [5:0]   tiles = whole_tiles + {5'd0, spill};
    wire [10:0]  work_less_one = work[10:0] - 11'd1;

    always @(posedge clk) begin
        if (size_step)
            work_tiles <= (tiles == 6'd0) ? 6'd1 : tiles;
    end

    always @(posedge clk) begin
        last_tile <= work_tiles[4:0] - 5'd1;
    end

    // QUOTA DIVISION
    // q = floor((W - 1) / n) + 1, two restoring steps a cycle. For n >= 2 the
    // quotient fits ten bits. For n = 1 the quota is W itself.
    wire [5:0]   trial_high = {remainder, dividend_bits[9]};
    wire         fits_high = trial_high >= work_tiles;
    wire [4:0]   rest_high = fits_high ? trial_high[4:0] - work_tiles[4:0] : trial_high[4:0];
    wire [5:0]   trial_low = {rest_high, dividend_bits[8]};
    wire         fits_low = trial_low >= work_tiles;
    wire [4:0]   rest_low = fits_low ? trial_low[4:0] - work_tiles[4:0] : trial_low[4:0];
    wire [11:0]  quota_next = (work_tiles == 6'd1) ? work : {2'b00, dividend_bits} + 12'd1;

    always @(posedge clk) begin
        if (size_step) begin
            remainder <= {4'd0, work_less_one[10]};
            dividend_bits <= work_less_one[9:0];
        end else if (quota_busy) begin
            remainder <= rest_low;
            dividend_bits <= {dividend_bits[7:0], fits_high, fits_low};
        end
    end

    always @(posedge clk) begin
        if (quota_step)
            quota <= quota_next;
    end

    always @(posedge clk) begin
        if (!rst_n)
            divisor_inverse <= 16'd0;
        else if (quota_step)
            divisor_inverse <= ~{quota_next, 4'd0};
        else if (phase[11])
            divisor_inverse <= 16'd0;
        else if (cut_active)
            divisor_inverse <= {1'b1, divisor_inverse[15:1]};
    end

    // PLAN
    assign plan_data = {cut_counts, work, quota, work_tiles};

endmodule
