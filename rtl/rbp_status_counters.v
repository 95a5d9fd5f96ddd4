// Event counters and last plan of the core, cleared by the core reset.
module rbp_status_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   drop_add,
    input  wire         overlong_event,
    input  wire         in_stall_event,
    input  wire         out_stall_event,
    input  wire         tile_done_event,
    input  wire         plan_event,
    input  wire [29:0]  plan_summary,
    output wire [189:0] status_live         // DROP, OVERLONG, IN_STALL, OUT_STALL, TILE_COUNT, LAST_PLAN from bit 0
);

    wire [19:0] increments = {3'd0, tile_done_event, 3'd0, out_stall_event, 3'd0, in_stall_event, 3'd0, overlong_event, drop_add};

    // COUNTERS
    // Each 32-bit counter is split at bit 16. The upper half takes its carry in
    // the same cycle from a flag that says the lower half is within 8 of
    // wrapping, so the full value is consistent at every edge for the snapshot.
    genvar counter;
    generate
        for (counter = 0; counter < 5; counter = counter + 1) begin : event_counter
            reg  [3:0]  increment;
            reg  [15:0] low;
            reg  [15:0] high;
            reg         near_wrap;          // low[15:3] all ones
            wire [3:0]  tail = {1'b0, low[2:0]} + increment;
            wire        carry = near_wrap & tail[3];
            wire [12:0] low_upper = low[15:3] + {12'd0, tail[3]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    increment <= 4'd0;
                    low <= 16'd0;
                    high <= 16'd0;
                    near_wrap <= 1'b0;
                end else begin
                    increment <= increments[4*counter +: 4];
                    low <= {low_upper, tail[2:0]};
                    high <= high + {15'd0, carry};
                    near_wrap <= &low_upper;
                end
            end

            assign status_live[32*counter +: 32] = {high, low};
        end
    endgenerate

    // LAST PLAN
    reg  [29:0] last_plan;

    always @(posedge clk) begin
        if (!rst_n)
            last_plan <= 30'd0;
        else if (plan_event)
            last_plan <= plan_summary;
    end

    assign status_live[189:160] = last_plan;

endmodule
