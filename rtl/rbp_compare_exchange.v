// Compare-exchange cell of the bitonic sort network.
module rbp_compare_exchange #(
    parameter WIDTH = 14
) (
    input  wire [WIDTH-1:0] key_a,
    input  wire [WIDTH-1:0] key_b,
    output wire [WIDTH-1:0] key_low,
    output wire [WIDTH-1:0] key_high
);

    wire swap = key_a > key_b;

    assign key_low = swap ? key_b : key_a;
    assign key_high = swap ? key_a : key_b;

endmodule
