// Per-slot record select among the rows of the window being sent.
module rbp_output_crossbar #(
    parameter SLOTS = 8,
    parameter ROWS = 4,
    parameter ROW_BITS = 2
) (
    input  wire                            clk,
    input  wire [SLOTS*8*ROWS*ROW_BITS-1:0] entry_select,
    input  wire [SLOTS-1:0]                read_slot,     // one-hot
    input  wire [ROW_BITS-1:0]             beat,
    input  wire [SLOTS*ROWS*512-1:0]       store_rows,
    output reg  [511:0]                    beat_records
);

    localparam STORE_ROWS = SLOTS * ROWS;

    // ROW SELECT
    // Registered one-hot per bank, loaded every cycle. The formatter's valid
    // bit qualifies it, so it needs neither enable nor reset.
    reg  [8*STORE_ROWS-1:0] select_q;
    reg  [8*STORE_ROWS-1:0] select_next;
    integer                 s;
    integer                 b;
    integer                 r;
    integer                 k;
    wire [31:0]             beat_index = {{(32-ROW_BITS){1'b0}}, beat};

    always @* begin
        for (b = 0; b < 8; b = b + 1) begin
            for (s = 0; s < SLOTS; s = s + 1) begin
                for (r = 0; r < ROWS; r = r + 1) begin
                    select_next[b*STORE_ROWS+s*ROWS+r] = read_slot[s]
                        && entry_select[((s*8+b)*ROWS+beat_index)*ROW_BITS +: ROW_BITS] == r[ROW_BITS-1:0];
                end
            end
        end
    end

    always @(posedge clk)
        select_q <= select_next;

    // AND-OR PER BANK
    always @* begin
        beat_records = 512'd0;
        for (b = 0; b < 8; b = b + 1) begin
            for (k = 0; k < STORE_ROWS; k = k + 1) begin
                if (select_q[b*STORE_ROWS+k])
                    beat_records[b*64 +: 64] = beat_records[b*64 +: 64] | store_rows[k*512+b*64 +: 64];
            end
        end
    end

endmodule
