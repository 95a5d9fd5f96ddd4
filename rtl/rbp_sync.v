// Level synchronizer into the clock of the receiving domain.
module rbp_sync #(
    parameter STAGES = 2,               // two or more
    parameter WIDTH  = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg  [STAGES*WIDTH-1:0] sync_stage;

    always @(posedge clk) begin
        if (!rst_n)
            sync_stage <= {STAGES*WIDTH{1'b0}};
        else
            sync_stage <= {sync_stage[(STAGES-1)*WIDTH-1:0], d};
    end

    assign q = sync_stage[STAGES*WIDTH-1 -: WIDTH];

endmodule
