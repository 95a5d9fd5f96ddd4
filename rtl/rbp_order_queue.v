// Queue of sorted windows, one entry for each window credit.
module rbp_order_queue #(
    parameter ENTRIES = 8,
    parameter SELECT_WIDTH = 64,
    parameter META_WIDTH = 4
) (
    input  wire                            clk,
    input  wire                            rst_n,
    input  wire                            test_mode,
    input  wire                            write_valid,
    input  wire [SELECT_WIDTH-1:0]         write_select,
    input  wire [META_WIDTH-1:0]           write_meta,
    input  wire                            pop,
    output wire                            head_valid,
    output reg  [META_WIDTH-1:0]           head_meta,
    output wire [ENTRIES-1:0]              read_slot,    // one-hot, also the store slot
    output wire [ENTRIES*SELECT_WIDTH-1:0] entry_select
);

    reg  [ENTRIES-1:0]            write_slot_q;
    reg  [ENTRIES-1:0]            read_slot_q;
    reg  [ENTRIES-1:0]            full_q;
    wire [ENTRIES*META_WIDTH-1:0] entry_meta;
    integer                       k;

    // POINTERS AND OCCUPANCY
    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot_q <= {{(ENTRIES-1){1'b0}}, 1'b1};
            read_slot_q <= {{(ENTRIES-1){1'b0}}, 1'b1};
            full_q <= {ENTRIES{1'b0}};
        end else begin
            if (write_valid)
                write_slot_q <= {write_slot_q[ENTRIES-2:0], write_slot_q[ENTRIES-1]};
            if (pop)
                read_slot_q <= {read_slot_q[ENTRIES-2:0], read_slot_q[ENTRIES-1]};
            full_q <= (full_q | (write_slot_q & {ENTRIES{write_valid}})) & ~(read_slot_q & {ENTRIES{pop}});
        end
    end

    // ENTRIES
    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            wire                    entry_clk;
            reg  [SELECT_WIDTH-1:0] select_q;
            reg  [META_WIDTH-1:0]   meta_q;

            rbp_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_valid & write_slot_q[e]),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                select_q <= write_select;
                meta_q <= write_meta;
            end

            assign entry_select[e*SELECT_WIDTH +: SELECT_WIDTH] = select_q;
            assign entry_meta[e*META_WIDTH +: META_WIDTH] = meta_q;
        end
    endgenerate

    // HEAD
    always @* begin
        head_meta = {META_WIDTH{1'b0}};
        for (k = 0; k < ENTRIES; k = k + 1) begin
            if (read_slot_q[k])
                head_meta = head_meta | entry_meta[k*META_WIDTH +: META_WIDTH];
        end
    end

    assign head_valid = |(full_q & read_slot_q);
    assign read_slot = read_slot_q;

endmodule
