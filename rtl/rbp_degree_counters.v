// Per-voxel degree counts of the two tile-buffer halves, eight banks a half.
module rbp_degree_counters (
    input  wire         clk,
    input  wire         rst_n,

    // one row of updates, taken at the row write
    input  wire         update_valid,
    input  wire         update_half,
    input  wire         update_first,
    input  wire [7:0]   update_keep,
    input  wire [71:0]  update_index,   // OUT_INDEX bits 11:3, slot b in bits 9b+8:9b

    // one row of lookups, read at this edge
    input  wire         lookup_valid,
    input  wire         lookup_half,
    input  wire [7:0]   lookup_keep,
    input  wire [71:0]  lookup_index,
    output reg  [63:0]  lookup_degrees  // one cycle after the read, 0 for null records
);

    // UPDATE ROW REGISTER
    // Holds the row written one cycle earlier, so that updates read the
    // counters two cycles behind the row write.
    reg  [7:0]   row_update_a;
    reg  [7:0]   row_update_b;
    reg  [7:0]   row_clear_a;
    reg  [7:0]   row_clear_b;
    reg  [71:0]  row_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_update_a <= 8'd0;
            row_update_b <= 8'd0;
            row_clear_a <= 8'd0;
            row_clear_b <= 8'd0;
        end else begin
            row_update_a <= update_keep & {8{update_valid & ~update_half}};
            row_update_b <= update_keep & {8{update_valid & update_half}};
            row_clear_a <= {8{update_valid & update_first & ~update_half}};
            row_clear_b <= {8{update_valid & update_first & update_half}};
        end
    end

    always @(posedge clk) begin
        row_index <= update_index;
    end

    // BANK PIPELINES
    wire [7:0]   lookup_a = lookup_keep & {8{lookup_valid & ~lookup_half}};
    wire [7:0]   lookup_b = lookup_keep & {8{lookup_valid & lookup_half}};

    wire [7:0]   hit_a;
    wire [7:0]   hit_b;
    wire [63:0]  degree_a;
    wire [63:0]  degree_b;

    wire [7:0]   read_enable_a;
    wire [7:0]   read_enable_b;
    wire [47:0]  read_address_a;
    wire [47:0]  read_address_b;
    wire [511:0] read_data_a;
    wire [511:0] read_data_b;
    wire [7:0]   write_enable_a;
    wire [7:0]   write_enable_b;
    wire [47:0]  write_address_a;
    wire [47:0]  write_address_b;
    wire [63:0]  write_count_a;
    wire [63:0]  write_count_b;
    wire [63:0]  write_lane_a;
    wire [63:0]  write_lane_b;
    wire [7:0]   write_full_a;
    wire [7:0]   write_full_b;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            rbp_degree_bank u_bank_a (
                .clk           (clk),
                .rst_n         (rst_n),
                .update_valid  (row_update_a[bank]),
                .update_clear  (row_clear_a[bank]),
                .update_index  (row_index[9*bank+8:9*bank]),
                .lookup_valid  (lookup_a[bank]),
                .lookup_index  (lookup_index[9*bank+8:9*bank]),
                .lookup_hit    (hit_a[bank]),
                .lookup_degree (degree_a[8*bank+7:8*bank]),
                .read_enable   (read_enable_a[bank]),
                .read_address  (read_address_a[6*bank+5:6*bank]),
                .read_data     (read_data_a[64*bank+63:64*bank]),
                .write_enable  (write_enable_a[bank]),
                .write_address (write_address_a[6*bank+5:6*bank]),
                .write_count   (write_count_a[8*bank+7:8*bank]),
                .write_lane    (write_lane_a[8*bank+7:8*bank]),
                .write_full    (write_full_a[bank])
            );

            rbp_degree_bank u_bank_b (
                .clk           (clk),
                .rst_n         (rst_n),
                .update_valid  (row_update_b[bank]),
                .update_clear  (row_clear_b[bank]),
                .update_index  (row_index[9*bank+8:9*bank]),
                .lookup_valid  (lookup_b[bank]),
                .lookup_index  (lookup_index[9*bank+8:9*bank]),
                .lookup_hit    (hit_b[bank]),
                .lookup_degree (degree_b[8*bank+7:8*bank]),
                .read_enable   (read_enable_b[bank]),
                .read_address  (read_address_b[6*bank+5:6*bank]),
                .read_data     (read_data_b[64*bank+63:64*bank]),
                .write_enable  (write_enable_b[bank]),
                .write_address (write_address_b[6*bank+5:6*bank]),
                .write_count   (write_count_b[8*bank+7:8*bank]),
                .write_lane    (write_lane_b[8*bank+7:8*bank]),
                .write_full    (write_full_b[bank])
            );

            always @(posedge clk) begin
                if (hit_a[bank])
                    lookup_degrees[8*bank+7:8*bank] <= degree_a[8*bank+7:8*bank];
                else if (hit_b[bank])
                    lookup_degrees[8*bank+7:8*bank] <= degree_b[8*bank+7:8*bank];
                else
                    lookup_degrees[8*bank+7:8*bank] <= 8'd0;
            end
        end
    endgenerate

    // MACROS
    rbp_regfile_64x64 u_count_a0 (
        .clk           (clk),
        .read_enable   (read_enable_a[0]),
        .read_address  (read_address_a[5:0]),
        .read_data     (read_data_a[63:0]),
        .write_enable  (write_enable_a[0]),
        .write_address (write_address_a[5:0]),
        .write_count   (write_count_a[7:0]),
        .write_lane    (write_lane_a[7:0]),
        .write_full    (write_full_a[0])
    );

    rbp_regfile_64x64 u_count_a1 (
        .clk           (clk),
        .read_enable   (read_enable_a[1]),
        .read_address  (read_address_a[11:6]),
        .read_data     (read_data_a[127:64]),
        .write_enable  (write_enable_a[1]),
        .write_address (write_address_a[11:6]),
        .write_count   (write_count_a[15:8]),
        .write_lane    (write_lane_a[15:8]),
        .write_full    (write_full_a[1])
    );

    rbp_regfile_64x64 u_count_a2 (
        .clk           (clk),
        .read_enable   (read_enable_a[2]),
        .read_address  (read_address_a[17:12]),
        .read_data     (read_data_a[191:128]),
        .write_enable  (write_enable_a[2]),
        .write_address (write_address_a[17:12]),
        .write_count   (write_count_a[23:16]),
        .write_lane    (write_lane_a[23:16]),
        .write_full    (write_full_a[2])
    );

    rbp_regfile_64x64 u_count_a3 (
        .clk           (clk),
        .read_enable   (read_enable_a[3]),
        .read_address  (read_address_a[23:18]),
        .read_data     (read_data_a[255:192]),
        .write_enable  (write_enable_a[3]),
        .write_address (write_address_a[23:18]),
        .write_count   (write_count_a[31:24]),
        .write_lane    (write_lane_a[31:24]),
        .write_full    (write_full_a[3])
    );

    rbp_regfile_64x64 u_count_a4 (
        .clk           (clk),
        .read_enable   (read_enable_a[4]),
        .read_address  (read_address_a[29:24]),
        .read_data     (read_data_a[319:256]),
        .write_enable  (write_enable_a[4]),
        .write_address (write_address_a[29:24]),
        .write_count   (write_count_a[39:32]),
        .write_lane    (write_lane_a[39:32]),
        .write_full    (write_full_a[4])
    );

    rbp_regfile_64x64 u_count_a5 (
        .clk           (clk),
        .read_enable   (read_enable_a[5]),
        .read_address  (read_address_a[35:30]),
        .read_data     (read_data_a[383:320]),
        .write_enable  (write_enable_a[5]),
        .write_address (write_address_a[35:30]),
        .write_count   (write_count_a[47:40]),
        .write_lane    (write_lane_a[47:40]),
        .write_full    (write_full_a[5])
    );

    rbp_regfile_64x64 u_count_a6 (
        .clk           (clk),
        .read_enable   (read_enable_a[6]),
        .read_address  (read_address_a[41:36]),
        .read_data     (read_data_a[447:384]),
        .write_enable  (write_enable_a[6]),
        .write_address (write_address_a[41:36]),
        .write_count   (write_count_a[55:48]),
        .write_lane    (write_lane_a[55:48]),
        .write_full    (write_full_a[6])
    );

    rbp_regfile_64x64 u_count_a7 (
        .clk           (clk),
        .read_enable   (read_enable_a[7]),
        .read_address  (read_address_a[47:42]),
        .read_data     (read_data_a[511:448]),
        .write_enable  (write_enable_a[7]),
        .write_address (write_address_a[47:42]),
        .write_count   (write_count_a[63:56]),
        .write_lane    (write_lane_a[63:56]),
        .write_full    (write_full_a[7])
    );

    rbp_regfile_64x64 u_count_b0 (
        .clk           (clk),
        .read_enable   (read_enable_b[0]),
        .read_address  (read_address_b[5:0]),
        .read_data     (read_data_b[63:0]),
        .write_enable  (write_enable_b[0]),
        .write_address (write_address_b[5:0]),
        .write_count   (write_count_b[7:0]),
        .write_lane    (write_lane_b[7:0]),
        .write_full    (write_full_b[0])
    );

    rbp_regfile_64x64 u_count_b1 (
        .clk           (clk),
        .read_enable   (read_enable_b[1]),
        .read_address  (read_address_b[11:6]),
        .read_data     (read_data_b[127:64]),
        .write_enable  (write_enable_b[1]),
        .write_address (write_address_b[11:6]),
        .write_count   (write_count_b[15:8]),
        .write_lane    (write_lane_b[15:8]),
        .write_full    (write_full_b[1])
    );

    rbp_regfile_64x64 u_count_b2 (
        .clk           (clk),
        .read_enable   (read_enable_b[2]),
        .read_address  (read_address_b[17:12]),
        .read_data     (read_data_b[191:128]),
        .write_enable  (write_enable_b[2]),
        .write_address (write_address_b[17:12]),
        .write_count   (write_count_b[23:16]),
        .write_lane    (write_lane_b[23:16]),
        .write_full    (write_full_b[2])
    );

    rbp_regfile_64x64 u_count_b3 (
        .clk           (clk),
        .read_enable   (read_enable_b[3]),
        .read_address  (read_address_b[23:18]),
        .read_data     (read_data_b[255:192]),
        .write_enable  (write_enable_b[3]),
        .write_address (write_address_b[23:18]),
        .write_count   (write_count_b[31:24]),
        .write_lane    (write_lane_b[31:24]),
        .write_full    (write_full_b[3])
    );

    rbp_regfile_64x64 u_count_b4 (
        .clk           (clk),
        .read_enable   (read_enable_b[4]),
        .read_address  (read_address_b[29:24]),
        .read_data     (read_data_b[319:256]),
        .write_enable  (write_enable_b[4]),
        .write_address (write_address_b[29:24]),
        .write_count   (write_count_b[39:32]),
        .write_lane    (write_lane_b[39:32]),
        .write_full    (write_full_b[4])
    );

    rbp_regfile_64x64 u_count_b5 (
        .clk           (clk),
        .read_enable   (read_enable_b[5]),
        .read_address  (read_address_b[35:30]),
        .read_data     (read_data_b[383:320]),
        .write_enable  (write_enable_b[5]),
        .write_address (write_address_b[35:30]),
        .write_count   (write_count_b[47:40]),
        .write_lane    (write_lane_b[47:40]),
        .write_full    (write_full_b[5])
    );

    rbp_regfile_64x64 u_count_b6 (
        .clk           (clk),
        .read_enable   (read_enable_b[6]),
        .read_address  (read_address_b[41:36]),
        .read_data     (read_data_b[447:384]),
        .write_enable  (write_enable_b[6]),
        .write_address (write_address_b[41:36]),
        .write_count   (write_count_b[55:48]),
        .write_lane    (write_lane_b[55:48]),
        .write_full    (write_full_b[6])
    );

    rbp_regfile_64x64 u_count_b7 (
        .clk           (clk),
        .read_enable   (read_enable_b[7]),
        .read_address  (read_address_b[47:42]),
        .read_data     (read_data_b[511:448]),
        .write_enable  (write_enable_b[7]),
        .write_address (write_address_b[47:42]),
        .write_count   (write_count_b[63:56]),
        .write_lane    (write_lane_b[63:56]),
        .write_full    (write_full_b[7])
    );

endmodule
