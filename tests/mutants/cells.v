module OAI21x1_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B);
    assign Y = ~((A1 | A2) & B);
endmodule

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
    reg enable_latched;

    always @(*)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;
endmodule
