// Pipelined bitonic sort network, one compare-exchange level a stage.
module rbp_sort_network #(
    parameter KEYS = 32,
    parameter KEY_WIDTH = 14,
    parameter META_WIDTH = 4
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      test_mode,
    input  wire                      in_valid,
    input  wire [KEYS*KEY_WIDTH-1:0] in_keys,
    input  wire [META_WIDTH-1:0]     in_meta,
    output wire                      out_valid,
    output wire [KEYS*KEY_WIDTH-1:0] out_keys,
    output wire [META_WIDTH-1:0]     out_meta
);

    // Only 16 and 32 keys are supported
    localparam ORDER = (KEYS == 32) ? 5 : 4;
    localparam LEVELS = ORDER * (ORDER + 1) / 2;
    localparam BUS = KEYS * KEY_WIDTH;

    wire [(LEVELS+1)*BUS-1:0]        key_chain;
    wire [(LEVELS+1)*META_WIDTH-1:0] meta_chain;
    wire [LEVELS:0]                  valid_chain;
    reg  [LEVELS:1]                  valid_q;

    assign key_chain[BUS-1:0] = in_keys;
    assign meta_chain[META_WIDTH-1:0] = in_meta;
    assign valid_chain = {valid_q, in_valid};

    // VALID PIPELINE
    always @(posedge clk) begin
        if (!rst_n)
            valid_q <= {LEVELS{1'b0}};
        else
            valid_q <= valid_chain[LEVELS-1:0];
    end

    // LEVELS
    // Merge size 2^size_log, distance halving at each step
    genvar size_log;
    genvar step;
    genvar lane;
    generate
        for (size_log = 1; size_log <= ORDER; size_log = size_log + 1) begin : g_merge
            for (step = 0; step < size_log; step = step + 1) begin : g_level
                localparam LEVEL = size_log * (size_log - 1) / 2 + step + 1;
                localparam DIST = 1 << (size_log - 1 - step);

                wire [BUS-1:0]        level_in = key_chain[(LEVEL-1)*BUS +: BUS];
                wire [BUS-1:0]        level_out;
                wire                  level_clk;
                reg  [BUS-1:0]        keys_q;
                reg  [META_WIDTH-1:0] meta_q;

                for (lane = 0; lane < KEYS; lane = lane + 1) begin : g_lane
                    if ((lane & DIST) == 0) begin : g_pair
                        wire [KEY_WIDTH-1:0] low;
                        wire [KEY_WIDTH-1:0] high;

                        rbp_compare_exchange #(
                            .WIDTH (KEY_WIDTH)
                        ) u_exchange (
                            .key_a    (level_in[lane*KEY_WIDTH +: KEY_WIDTH]),
                            .key_b    (level_in[(lane+DIST)*KEY_WIDTH +: KEY_WIDTH]),
                            .key_low  (low),
                            .key_high (high)
                        );

                        // descending where bit size_log of the lane is set
                        if (((lane >> size_log) & 1) == 0) begin : g_up
                            assign level_out[lane*KEY_WIDTH +: KEY_WIDTH] = low;
                            assign level_out[(lane+DIST)*KEY_WIDTH +: KEY_WIDTH] = high;
                        end else begin : g_down
                            assign level_out[lane*KEY_WIDTH +: KEY_WIDTH] = high;
                            assign level_out[(lane+DIST)*KEY_WIDTH +: KEY_WIDTH] = low;
                        end
                    end
                end

                rbp_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (valid_chain[LEVEL-1]),
                    .test_enable (test_mode),
                    .gated_clk   (level_clk)
                );

                always @(posedge level_clk) begin
                    keys_q <= level_out;
                    meta_q <= meta_chain[(LEVEL-1)*META_WIDTH +: META_WIDTH];
                end

                assign key_chain[LEVEL*BUS +: BUS] = keys_q;
                assign meta_chain[LEVEL*META_WIDTH +: META_WIDTH] = meta_q;
            end
        end
    endgenerate

    assign out_valid = valid_chain[LEVELS];
    assign out_keys = key_chain[LEVELS*BUS +: BUS];
    assign out_meta = meta_chain[LEVELS*META_WIDTH +: META_WIDTH];

endmodule
