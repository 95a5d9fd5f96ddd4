// AHB-Lite register file for configuration, status and counter snapshots.
module rbp_register_file (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         ahb_hsel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  ahb_haddr,          // byte lanes 1:0 unused, word access only
    input  wire [1:0]   ahb_htrans,         // bit 0 only separates SEQ from NONSEQ
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,          // every transfer is taken as a word
    input  wire [31:0]  ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output reg  [31:0]  ahb_hrdata,
    output wire         ahb_hresp,

    // CONFIGURATION CROSSING
    output reg          config_enable,
    output reg  [11:0]  config_tile_size,
    output reg  [26:0]  config_offset_mask,
    output wire         config_changed,     // a write changes the configuration this cycle
    input  wire         config_pending,
    input  wire         core_ready,

    // STATUS CROSSING
    input  wire         snapshot_valid,
    input  wire [189:0] snapshot            // DROP, OVERLONG, IN_STALL, OUT_STALL, TILE_COUNT, LAST_PLAN from bit 0
);

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp = 1'b0;

    // ADDRESS PHASE
    wire        transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire        in_page = (ahb_haddr[11:6] == 6'd0);
    wire [3:0]  index = ahb_haddr[5:2];

    reg         write_control;
    reg         write_tile_size;
    reg         write_offset_mask;
    reg         write_status;

    always @(posedge hclk) begin
        if (!hresetn) begin
            write_control <= 1'b0;
            write_tile_size <= 1'b0;
            write_offset_mask <= 1'b0;
            write_status <= 1'b0;
        end else begin
            write_control <= transfer & ahb_hwrite & in_page & (index == 4'd0);
            write_tile_size <= transfer & ahb_hwrite & in_page & (index == 4'd1);
            write_offset_mask <= transfer & ahb_hwrite & in_page & (index == 4'd2);
            write_status <= transfer & ahb_hwrite & in_page & (index == 4'd3);
        end
    end

    // DATA PHASE WRITES
    reg         config_error;

    wire        size_legal = (ahb_hwdata[31:12] == 20'd0) & (ahb_hwdata[5:0] == 6'd0)
                           & ((ahb_hwdata[11:6] == 6'b000001) | (ahb_hwdata[11:6] == 6'b000010)
                            | (ahb_hwdata[11:6] == 6'b000100) | (ahb_hwdata[11:6] == 6'b001000)
                            | (ahb_hwdata[11:6] == 6'b010000) | (ahb_hwdata[11:6] == 6'b100000));
    wire        take_size = write_tile_size & size_legal;

    wire        enable_next = write_control ? ahb_hwdata[0] : config_enable;
    wire [11:0] tile_size_next = take_size ? ahb_hwdata[11:0] : config_tile_size;
    wire [26:0] offset_mask_next = write_offset_mask ? ahb_hwdata[26:0] : config_offset_mask;
    wire        error_next = (write_tile_size & ~size_legal) | (config_error & ~(write_status & ahb_hwdata[1]));

    assign config_changed = (enable_next != config_enable)
                          | (tile_size_next != config_tile_size)
                          | (offset_mask_next != config_offset_mask);

    always @(posedge hclk) begin
        if (!hresetn) begin
            config_enable <= 1'b1;
            config_tile_size <= 12'd2048;
            config_offset_mask <= 27'h7FF_FFFF;
            config_error <= 1'b0;
        end else begin
            config_enable <= enable_next;
            config_tile_size <= tile_size_next;
            config_offset_mask <= offset_mask_next;
            config_error <= error_next;
        end
    end

    // READ DATA
    // Reads take the values after the write now in its data phase, so a read
    // right behind a write returns what was written.
    reg  [31:0] read_word;

    always @(*) begin
        case (index)
            4'd0:    read_word = {31'd0, enable_next};
            4'd1:    read_word = {20'd0, tile_size_next};
            4'd2:    read_word = {5'd0, offset_mask_next};
            4'd3:    read_word = {29'd0, core_ready, error_next, config_pending | config_changed};
            4'd4:    read_word = {32{snapshot_valid}} & snapshot[31:0];
            4'd5:    read_word = {32{snapshot_valid}} & snapshot[63:32];
            4'd6:    read_word = {32{snapshot_valid}} & snapshot[95:64];
            4'd7:    read_word = {32{snapshot_valid}} & snapshot[127:96];
            4'd8:    read_word = {32{snapshot_valid}} & snapshot[159:128];
            4'd9:    read_word = {2'b00, {30{snapshot_valid}} & snapshot[189:160]};
            default: read_word = 32'd0;
        endcase
    end

    always @(posedge hclk) begin
        if (!hresetn)
            ahb_hrdata <= 32'd0;
        else
            ahb_hrdata <= (transfer & ~ahb_hwrite & in_page) ? read_word : 32'd0;
    end

endmodule
