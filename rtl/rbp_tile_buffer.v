// Ping-pong tile buffer, one row of eight records a word across the four macros of a half.
module rbp_tile_buffer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         write_enable,
    input  wire         write_half,
    input  wire [7:0]   write_address,
    input  wire [511:0] write_records,

    input  wire         read_enable,
    input  wire         read_half,
    input  wire [7:0]   read_address,
    output wire [511:0] read_records    // one cycle after read_enable
);

    // PORT SELECT
    wire         write_a = write_enable & ~write_half;
    wire         write_b = write_enable & write_half;
    wire         read_a = read_enable & ~read_half;
    wire         read_b = read_enable & read_half;
    wire         enable_a = write_a | read_a;
    wire         enable_b = write_b | read_b;
    wire [7:0]   address_a = write_a ? write_address : read_address;
    wire [7:0]   address_b = write_b ? write_address : read_address;

    always @(posedge clk) begin
        if (rst_n)
            assert (!((write_a & read_a) | (write_b & read_b)));
    end

    // MACROS
    wire [511:0] data_a;
    wire [511:0] data_b;

    rbp_sram_256x128 u_ram_a0 (
        .clk          (clk),
        .enable       (enable_a),
        .write_enable (write_a),
        .address      (address_a),
        .write_data   (write_records[127:0]),
        .read_data    (data_a[127:0])
    );

    rbp_sram_256x128 u_ram_a1 (
        .clk          (clk),
        .enable       (enable_a),
        .write_enable (write_a),
        .address      (address_a),
        .write_data   (write_records[255:128]),
        .read_data    (data_a[255:128])
    );

    rbp_sram_256x128 u_ram_a2 (
        .clk          (clk),
        .enable       (enable_a),
        .write_enable (write_a),
        .address      (address_a),
        .write_data   (write_records[383:256]),
        .read_data    (data_a[383:256])
    );

    rbp_sram_256x128 u_ram_a3 (
        .clk          (clk),
        .enable       (enable_a),
        .write_enable (write_a),
        .address      (address_a),
        .write_data   (write_records[511:384]),
        .read_data    (data_a[511:384])
    );

    rbp_sram_256x128 u_ram_b0 (
        .clk          (clk),
        .enable       (enable_b),
        .write_enable (write_b),
        .address      (address_b),
        .write_data   (write_records[127:0]),
        .read_data    (data_b[127:0])
    );

    rbp_sram_256x128 u_ram_b1 (
        .clk          (clk),
        .enable       (enable_b),
        .write_enable (write_b),
        .address      (address_b),
        .write_data   (write_records[255:128]),
        .read_data    (data_b[255:128])
    );

    rbp_sram_256x128 u_ram_b2 (
        .clk          (clk),
        .enable       (enable_b),
        .write_enable (write_b),
        .address      (address_b),
        .write_data   (write_records[383:256]),
        .read_data    (data_b[383:256])
    );

    rbp_sram_256x128 u_ram_b3 (
        .clk          (clk),
        .enable       (enable_b),
        .write_enable (write_b),
        .address      (address_b),
        .write_data   (write_records[511:384]),
        .read_data    (data_b[511:384])
    );

    // READ HALF
    reg          data_half;

    always @(posedge clk) begin
        if (read_enable)
            data_half <= read_half;
    end

    assign read_records = data_half ? data_b : data_a;

endmodule
