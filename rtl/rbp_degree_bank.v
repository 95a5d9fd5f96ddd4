// Read-modify-write pipeline of one degree-count bank, with forwarding and word-valid flops.
module rbp_degree_bank (
    input  wire        clk,
    input  wire        rst_n,

    // updates, registered here, read one cycle later
    input  wire        update_valid,
    input  wire        update_clear,    // first row of a new tile in this half
    input  wire [8:0]  update_index,    // OUT_INDEX bits 11:3

    // lookups, read at this edge
    input  wire        lookup_valid,
    input  wire [8:0]  lookup_index,
    output wire        lookup_hit,
    output wire [7:0]  lookup_degree,

    // macro
    output wire        read_enable,
    output wire [5:0]  read_address,
    input  wire [63:0] read_data,
    output wire        write_enable,
    output wire [5:0]  write_address,
    output wire [7:0]  write_count,
    output wire [7:0]  write_lane,
    output wire        write_full
);

    // STAGE 0: READ
    reg          u0_valid;
    reg          u0_clear;
    reg  [8:0]   u0_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            u0_valid <= 1'b0;
            u0_clear <= 1'b0;
        end else begin
            u0_valid <= update_valid;
            u0_clear <= update_clear;
        end
    end

    always @(posedge clk) begin
        u0_index <= update_index;
    end

    wire [8:0]   op_index = u0_valid ? u0_index : lookup_index;
    wire [5:0]   op_word = op_index[8:3];

    assign read_enable = u0_valid | lookup_valid;
    assign read_address = op_word;

    // Word-valid flops. Every word of the bank turns invalid at the edge that
    // reads the tile's first row, so lookups of the previous tile that read
    // one cycle earlier still see their own words.
    reg  [63:0]  word_valid;
    wire         op_word_valid = ~u0_clear & word_valid[u0_index[8:3]];

    // Matches against the three older operations in flight. They become the
    // forwarding sources one stage later for a lookup, two for an update.
    reg          u1_update;
    reg          u1_lookup;
    reg  [8:0]   u1_index;
    reg          u2_update;
    reg  [8:0]   u2_index;
    reg          u3_valid;
    reg  [8:0]   u3_index;

    wire [2:0]   op_counter_match;
    wire [2:0]   op_word_match;

    assign op_counter_match[0] = u1_update & (u1_index == op_index);
    assign op_counter_match[1] = u2_update & (u2_index == op_index);
    assign op_counter_match[2] = u3_valid & (u3_index == op_index);
    assign op_word_match[0] = u1_update & (u1_index[8:3] == op_word);
    assign op_word_match[1] = u2_update & (u2_index[8:3] == op_word);
    assign op_word_match[2] = u3_valid & (u3_index[8:3] == op_word);

    always @(posedge clk) begin
        if (rst_n)
            assert (!(u0_valid & lookup_valid));
    end

    // STAGE 1: READ DATA
    reg          u1_word_valid;
    reg  [2:0]   u1_counter_match;
    reg  [2:0]   u1_word_match;

    always @(posedge clk) begin
        if (!rst_n) begin
            u1_update <= 1'b0;
            u1_lookup <= 1'b0;
        end else begin
            u1_update <= u0_valid;
            u1_lookup <= lookup_valid & ~u0_valid;
        end
    end

    always @(posedge clk) begin
        u1_index <= op_index;
        u1_word_valid <= op_word_valid;
        u1_counter_match <= op_counter_match;
        u1_word_match <= op_word_match;
    end

    reg  [7:0]   read_byte;

    always @(*) begin
        case (u1_index[2:0])
            3'd0: read_byte = read_data[7:0];
            3'd1: read_byte = read_data[15:8];
            3'd2: read_byte = read_data[23:16];
            3'd3: read_byte = read_data[31:24];
            3'd4: read_byte = read_data[39:32];
            3'd5: read_byte = read_data[47:40];
            3'd6: read_byte = read_data[55:48];
            default: read_byte = read_data[63:56];
        endcase
    end

    // STAGE 2: COUNT
    reg          u2_word_valid;
    reg  [2:0]   u2_counter_match;
    reg  [2:0]   u2_word_match;
    reg  [7:0]   u2_byte;
    reg  [7:0]   u3_count;
    reg  [7:0]   w1_count;
    reg  [7:0]   w2_count;

    always @(posedge clk) begin
        if (!rst_n)
            u2_update <= 1'b0;
        else
            u2_update <= u1_update;
    end

    always @(posedge clk) begin
        u2_index <= u1_index;
        u2_word_valid <= u1_word_valid;
        u2_counter_match <= u1_counter_match;
        u2_word_match <= u1_word_match;
        u2_byte <= read_byte;
    end

    wire [7:0]   u2_base = u2_counter_match[0] ? u3_count :
                           u2_counter_match[1] ? w1_count :
                           u2_counter_match[2] ? w2_count :
                           u2_word_valid ? u2_byte : 8'd0;
    wire [7:0]   u2_count = (&u2_base) ? u2_base : u2_base + 8'd1;
    wire         u2_full = ~u2_word_valid & ~(|u2_word_match);

    // Lookup result, forwarded from the update counted in this cycle too.
    assign lookup_hit = u1_lookup;
    assign lookup_degree = u1_counter_match[0] ? u2_count :
                           u1_counter_match[1] ? u3_count :
                           u1_counter_match[2] ? w1_count : read_byte;

    // STAGE 3: WRITE
    reg          u3_full;

    always @(posedge clk) begin
        if (!rst_n)
            u3_valid <= 1'b0;
        else
            u3_valid <= u2_update;
    end

    always @(posedge clk) begin
        u3_index <= u2_index;
        u3_count <= u2_count;
        u3_full <= u2_full;
    end

    assign write_enable = u3_valid;
    assign write_address = u3_index[8:3];
    assign write_count = u3_count;
    assign write_lane = 8'd1 << u3_index[2:0];
    assign write_full = u3_full;

    // The 64 word-valid flops take a local copy of the reset, so the core
    // reset tree ends here in one load.
    reg          valid_rst_n;
    // Selected by u3_valid so that an unknown index of an idle slot marks no word
    wire [63:0]  word_written = u3_valid ? (64'd1 << u3_index[8:3]) : 64'd0;

    always @(posedge clk) begin
        valid_rst_n <= rst_n;
    end

    always @(posedge clk) begin
        word_valid <= (word_valid | word_written) & {64{valid_rst_n & ~u0_clear}};
    end

    always @(posedge clk) begin
        if (rst_n)
            assert (!(u0_clear & (u1_update | u2_update | u3_valid)));
    end

    // WRITTEN COUNTS
    // Counts written in the last two cycles, for reads that missed them.
    always @(posedge clk) begin
        w1_count <= u3_count;
        w2_count <= w1_count;
    end

endmodule
