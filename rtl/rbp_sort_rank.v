// Per-slot ranks of a sorted window and the row of each rank.
module rbp_sort_rank #(
    parameter KEYS = 32,
    parameter KEY_WIDTH = 14,
    parameter META_WIDTH = 4
) (
    input  wire                             clk,
    input  wire                             rst_n,
    input  wire                             test_mode,
    input  wire                             in_valid,
    input  wire [KEYS*KEY_WIDTH-1:0]        in_keys,
    input  wire [META_WIDTH-1:0]            in_meta,
    output wire                             out_valid,
    output reg  [KEYS*(KEY_WIDTH-12)-1:0]   out_select,
    output wire [META_WIDTH-1:0]            out_meta
);

    localparam ROWS = KEYS / 8;
    localparam ROW_BITS = KEY_WIDTH - 12;
    localparam GROUPS = KEYS / 8;
    localparam [ROW_BITS-1:0] ONE = 1;

    // Ranks are counted modulo ROWS. A slot holds exactly ROWS keys of a
    // window, so a rank and every partial count that it needs stay below ROWS.

    reg  [1:0]                     valid_q;
    wire                           local_clk;
    wire                           rank_clk;
    integer                        p;
    integer                        q;
    integer                        g;
    integer                        b;
    integer                        j;

    // STAGE A: RANKS WITHIN GROUPS OF EIGHT
    // The last group's slot counts are never needed.
    reg  [KEYS*3-1:0]              bank_a;
    reg  [KEYS*ROW_BITS-1:0]       row_a;
    reg  [KEYS*ROW_BITS-1:0]       local_a;
    reg  [(GROUPS-1)*8*ROW_BITS-1:0]   group_count_a;
    reg  [META_WIDTH-1:0]          meta_a;
    reg  [KEYS*ROW_BITS-1:0]       local_next;
    reg  [(GROUPS-1)*8*ROW_BITS-1:0]   group_count_next;

    always @* begin
        local_next = {KEYS*ROW_BITS{1'b0}};
        group_count_next = {(GROUPS-1)*8*ROW_BITS{1'b0}};
        for (p = 0; p < KEYS; p = p + 1) begin
            for (q = (p / 8) * 8; q < p; q = q + 1) begin
                if (in_keys[q*KEY_WIDTH+ROW_BITS +: 3] == in_keys[p*KEY_WIDTH+ROW_BITS +: 3])
                    local_next[p*ROW_BITS +: ROW_BITS] = local_next[p*ROW_BITS +: ROW_BITS] + ONE;
            end
        end
        for (g = 0; g < GROUPS - 1; g = g + 1) begin
            for (b = 0; b < 8; b = b + 1) begin
                for (q = g * 8; q < g * 8 + 8; q = q + 1) begin
                    if (in_keys[q*KEY_WIDTH+ROW_BITS +: 3] == b[2:0])
                        group_count_next[(g*8+b)*ROW_BITS +: ROW_BITS] = group_count_next[(g*8+b)*ROW_BITS +: ROW_BITS] + ONE;
                end
            end
        end
    end

    rbp_clock_gate u_gate_local (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_mode),
        .gated_clk   (local_clk)
    );

    always @(posedge local_clk) begin
        for (p = 0; p < KEYS; p = p + 1) begin
            bank_a[p*3 +: 3] <= in_keys[p*KEY_WIDTH+ROW_BITS +: 3];
            row_a[p*ROW_BITS +: ROW_BITS] <= in_keys[p*KEY_WIDTH +: ROW_BITS];
        end
        local_a <= local_next;
        group_count_a <= group_count_next;
        meta_a <= in_meta;
    end

    // STAGE B: RANKS WITHIN SLOTS
    reg  [KEYS*3-1:0]              bank_b;
    reg  [KEYS*ROW_BITS-1:0]       row_b;
    reg  [KEYS*ROW_BITS-1:0]       rank_b;
    reg  [META_WIDTH-1:0]          meta_b;
    reg  [KEYS*ROW_BITS-1:0]       rank_next;

    always @* begin
        rank_next = local_a;
        for (p = 8; p < KEYS; p = p + 1) begin
            for (g = 0; g < p / 8; g = g + 1) begin
                rank_next[p*ROW_BITS +: ROW_BITS] = rank_next[p*ROW_BITS +: ROW_BITS]
                    + group_count_a[(g*8+{29'd0, bank_a[p*3 +: 3]})*ROW_BITS +: ROW_BITS];
            end
        end
    end

    rbp_clock_gate u_gate_rank (
        .clk         (clk),
        .enable      (valid_q[0]),
        .test_enable (test_mode),
        .gated_clk   (rank_clk)
    );

    always @(posedge rank_clk) begin
        bank_b <= bank_a;
        row_b <= row_a;
        rank_b <= rank_next;
        meta_b <= meta_a;
    end

    always @(posedge clk) begin
        if (!rst_n)
            valid_q <= 2'b00;
        else
            valid_q <= {valid_q[0], in_valid};
    end

    // ROW OF EACH RANK
    // Select b*ROWS+j holds the row of rank j in slot b.
    always @* begin
        out_select = {KEYS*ROW_BITS{1'b0}};
        for (b = 0; b < 8; b = b + 1) begin
            for (j = 0; j < ROWS; j = j + 1) begin
                for (p = 0; p < KEYS; p = p + 1) begin
                    if (bank_b[p*3 +: 3] == b[2:0] && rank_b[p*ROW_BITS +: ROW_BITS] == j[ROW_BITS-1:0])
                        out_select[(b*ROWS+j)*ROW_BITS +: ROW_BITS] = out_select[(b*ROWS+j)*ROW_BITS +: ROW_BITS] | row_b[p*ROW_BITS +: ROW_BITS];
                end
            end
        end
    end

    assign out_valid = valid_q[1];
    assign out_meta = meta_b;

endmodule
