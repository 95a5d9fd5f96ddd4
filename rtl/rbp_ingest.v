// Input buffer, record checks and row write of the incoming tile.
module rbp_ingest #(
    parameter HOLD_ROWS = 24,           // last-beat hold threshold on unread rows
    parameter INGEST_CYCLES = 2
) (
    input  wire         clk,
    input  wire         rst_n,

    // input stream
    input  wire [511:0] s_axis_tdata,
    input  wire         s_axis_tlast,
    input  wire         accept,         // s_axis_tvalid and s_axis_tready
    output reg          ready,          // registered part of s_axis_tready
    output reg          hold_last,      // holds a beat that ends a tile

    // configuration
    input  wire         cfg_valid,
    input  wire         cfg_enable,
    input  wire [11:0]  cfg_tile_size,
    input  wire [26:0]  cfg_offset_mask,

    // readout progress
    input  wire         row_read,
    input  wire         read_done,      // last row of a tile read
    input  wire         read_done_half,
    input  wire         plan_taken,

    // row write
    output wire         row_write,
    output reg          row_half,
    output reg  [7:0]   row_address,
    output reg  [511:0] row_records,    // checked, dropped and null records as zero
    output reg          row_first,
    output reg          row_last,

    // checked beat, to the offset histogram
    output wire         beat_checked,
    output wire         beat_checked_first,
    output wire         beat_checked_last,
    output wire [7:0]   beat_checked_keep,
    output wire [39:0]  beat_checked_offsets,
    output wire [11:0]  beat_checked_size,

    // events
    output reg  [3:0]   drop_add,
    output reg          overlong_event
);

    // STAGE CHECK
    generate
        if (INGEST_CYCLES != 2) begin : g_stage_mismatch
            $error("rbp_ingest: stage count of the top differs from the input buffer and row write");
        end
    endgenerate

    // TILE AT THE INPUT
    reg          in_tile;               // next beat continues a tile
    reg  [7:0]   beat_count;            // beats of the tile accepted so far
    reg  [26:0]  tile_mask;
    reg  [11:0]  tile_size;

    wire         beat_first = ~in_tile;
    wire         beat_last = s_axis_tlast | (&beat_count);
    wire         accept_last = accept & beat_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_tile <= 1'b0;
            beat_count <= 8'd0;
        end else if (accept) begin
            in_tile <= ~beat_last;
            beat_count <= beat_last ? 8'd0 : beat_count + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (accept & beat_first) begin
            tile_mask <= cfg_offset_mask;
            tile_size <= cfg_tile_size;
        end
    end

    wire [26:0]  beat_mask = beat_first ? cfg_offset_mask : tile_mask;
    wire [11:0]  beat_size = beat_first ? cfg_tile_size : tile_size;

    // INPUT BUFFER
    // Four entries with the head at entry 0. The first free entry takes the
    // input in every cycle, accepted or not, so that no input port drives the
    // wide load enables.
    reg  [511:0] queue_data [0:3];
    reg  [3:0]   queue_first;
    reg  [3:0]   queue_last;
    reg  [26:0]  queue_mask [0:3];
    reg  [11:0]  queue_size [0:3];
    reg  [2:0]   queue_count;

    reg          check_valid;
    wire         pop = (queue_count != 3'd0) & (~check_valid | row_write);
    wire [2:0]   count_after_pop = queue_count - {2'd0, pop};
    wire [2:0]   count_next = count_after_pop + {2'd0, accept};

    always @(posedge clk) begin
        if (!rst_n)
            queue_count <= 3'd0;
        else
            queue_count <= count_next;
    end

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            wire load = count_after_pop == entry;

            if (entry < 3) begin : g_shift
                always @(posedge clk) begin
                    if (load) begin
                        queue_data[entry] <= s_axis_tdata;
                        queue_first[entry] <= beat_first;
                        queue_last[entry] <= beat_last;
                        queue_mask[entry] <= beat_mask;
                        queue_size[entry] <= beat_size;
                    end else if (pop) begin
                        queue_data[entry] <= queue_data[entry + 1];
                        queue_first[entry] <= queue_first[entry + 1];
                        queue_last[entry] <= queue_last[entry + 1];
                        queue_mask[entry] <= queue_mask[entry + 1];
                        queue_size[entry] <= queue_size[entry + 1];
                    end
                end
            end else begin : g_tail
                always @(posedge clk) begin
                    if (load) begin
                        queue_data[entry] <= s_axis_tdata;
                        queue_first[entry] <= beat_first;
                        queue_last[entry] <= beat_last;
                        queue_mask[entry] <= beat_mask;
                        queue_size[entry] <= beat_size;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst_n)
            assert (!(accept & (count_after_pop == 3'd4)));
    end

    // RECORD CHECKS
    wire [511:0] head_data = queue_data[0];
    wire [31:0]  head_mask = {5'd0, queue_mask[0]};
    wire [7:0]   head_keep;
    wire [7:0]   head_drop;
    wire [511:0] head_checked;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_check
            wire [63:0] record = head_data[64*slot+63:64*slot];
            wire [4:0]  offset = record[62:58];
            wire        offset_ok = head_mask[offset];
            wire        slot_ok = (record[2:0] == slot);
            wire        index_ok = ~&record[57:29];    // reserved input index

            assign head_keep[slot] = record[63] & index_ok & offset_ok & slot_ok;
            assign head_drop[slot] = record[63] & ~head_keep[slot];
            assign head_checked[64*slot+63:64*slot] = record & {64{head_keep[slot]}};
            assign beat_checked_offsets[5*slot+4:5*slot] = offset;
        end
    endgenerate

    // The histogram counts a beat as it enters the row register, one cycle
    // ahead of the row write, so that the plan is ready sooner.
    assign beat_checked = pop;
    assign beat_checked_first = queue_first[0];
    assign beat_checked_last = queue_last[0];
    assign beat_checked_keep = head_keep;
    assign beat_checked_size = queue_size[0];

    // CHECKED ROW
    reg  [7:0]   row_drop;
    reg          half_next;             // half of the next tile

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
            half_next <= 1'b0;
        end else begin
            if (pop)
                check_valid <= 1'b1;
            else if (row_write)
                check_valid <= 1'b0;
            if (pop & queue_last[0])
                half_next <= ~half_next;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            row_records <= head_checked;
            row_drop <= head_drop;
            row_first <= queue_first[0];
            row_last <= queue_last[0];
            row_half <= half_next;
            row_address <= queue_first[0] ? 8'd0 : row_address + 8'd1;
        end
    end

    // HALF FREE TEST
    // A tile's first row waits until the previous tile of the same half has
    // been read, and until that half's last row write is three cycles old so
    // that its degree updates have left the forwarding window.
    reg  [1:0]   half_busy;
    reg  [1:0]   recent_a;
    reg  [1:0]   recent_b;
    reg  [1:0]   half_free;             // registered, to keep the queue shift short

    assign row_write = check_valid & (~row_first | half_free[row_half]);

    wire [1:0]   busy_next;
    wire [2:0]   recent_a_next = {recent_a[1:0], row_write & ~row_half};
    wire [2:0]   recent_b_next = {recent_b[1:0], row_write & row_half};

    assign busy_next[0] = (half_busy[0] | (row_write & row_first & ~row_half)) & ~(read_done & ~read_done_half);
    assign busy_next[1] = (half_busy[1] | (row_write & row_first & row_half)) & ~(read_done & read_done_half);

    always @(posedge clk) begin
        if (!rst_n) begin
            half_busy <= 2'd0;
            recent_a <= 2'd0;
            recent_b <= 2'd0;
            half_free <= 2'd0;
        end else begin
            half_busy <= busy_next;
            recent_a <= recent_a_next[1:0];
            recent_b <= recent_b_next[1:0];
            half_free[0] <= ~busy_next[0] & ~(|recent_a_next);
            half_free[1] <= ~busy_next[1] & ~(|recent_b_next);
        end
    end

    always @(posedge clk) begin
        if (rst_n)
            assert (!(row_write & row_first & (read_done & (read_done_half == row_half))));
    end

    // UNREAD ROWS AND LAST-BEAT HOLD
    // unread_rows counts the rows of ended tiles that readout has not read.
    // A tile's length is added one cycle after its last beat, to keep the
    // adder off the input ports, and the hold covers both cycles.
    localparam integer HOLD_ROWS_READ = HOLD_ROWS + 1;
    localparam [8:0] HOLD_LIMIT = HOLD_ROWS[8:0];
    localparam [8:0] HOLD_LIMIT_READ = HOLD_ROWS_READ[8:0];

    reg  [8:0]   unread_rows;
    reg          plan_pending;
    reg          ended;                 // a last beat was accepted in the previous cycle
    reg  [8:0]   ended_rows;
    reg          plan_seen;             // plan_taken, registered

    wire         over_hold = row_read ? (unread_rows > HOLD_LIMIT_READ) : (unread_rows > HOLD_LIMIT);
    wire         hold_base = ended | (plan_pending & ~plan_seen) | over_hold;
    wire         hold_next = accept_last | hold_base;

    always @(posedge clk) begin
        if (!rst_n) begin
            unread_rows <= 9'd0;
            plan_pending <= 1'b0;
            hold_last <= 1'b0;
            ended <= 1'b0;
        end else begin
            unread_rows <= unread_rows - {8'd0, row_read} + (ended ? ended_rows : 9'd0);
            plan_pending <= accept_last | (plan_pending & ~plan_seen);
            hold_last <= hold_next;
            ended <= accept_last;
            plan_seen <= plan_taken;
        end
    end

    always @(posedge clk) begin
        ended_rows <= {1'b0, beat_count} + 9'd1;
    end

    // READY
    // Worked out from registers for each outcome of the current cycle, so
    // that the input ports only select among three values.
    wire [2:0]   count_idle = queue_count - {2'd0, pop};
    wire [2:0]   count_taken = count_idle + 3'd1;
    wire         beat_next_forced = beat_count == 8'd254;
    wire         ready_idle = cfg_valid & (in_tile | cfg_enable) & (count_idle <= 3'd3) & ~((&beat_count) & hold_base);
    wire         ready_ended = cfg_valid & cfg_enable & (count_taken <= 3'd3);
    wire         ready_more = cfg_valid & (count_taken <= 3'd3) & ~(beat_next_forced & hold_base);

    always @(posedge clk) begin
        if (!rst_n)
            ready <= 1'b0;
        else if (!accept)
            ready <= ready_idle;
        else if (beat_last)
            ready <= ready_ended;
        else
            ready <= ready_more;
    end

    // EVENTS
    always @(posedge clk) begin
        if (!rst_n) begin
            drop_add <= 4'd0;
            overlong_event <= 1'b0;
        end else begin
            drop_add <= row_write ? ({3'd0, row_drop[0]} + {3'd0, row_drop[1]} + {3'd0, row_drop[2]} + {3'd0, row_drop[3]} +
                                     {3'd0, row_drop[4]} + {3'd0, row_drop[5]} + {3'd0, row_drop[6]} + {3'd0, row_drop[7]}) : 4'd0;
            overlong_event <= accept & (&beat_count) & ~s_axis_tlast;
        end
    end

endmodule
