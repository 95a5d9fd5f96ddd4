// Core reset synchronizer, asserted at once and released after three clock edges.
module rbp_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg  [2:0] sync_stage;

    // The only asynchronous clear in the design.
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n)
            sync_stage <= 3'b000;
        else
            sync_stage <= {sync_stage[1:0], 1'b1};
    end

    // Scan controls the reset directly from the port.
    assign rst_out_n = test_mode ? rst_in_n : sync_stage[2];

endmodule
