// Continuous snapshots of the core counters into the register clock.
module rbp_status_crossing (
    // CORE SIDE
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [189:0] status_live,

    // REGISTER SIDE
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         core_running,       // from the configuration crossing
    output reg          snapshot_valid,
    output reg  [189:0] snapshot
);

    // REGISTER SIDE
    // Each acknowledged request copies the held snapshot and asks for the next.
    // The first request after either reset only starts the loop, so a copy is
    // never older than one round trip.
    reg         request;
    reg         waiting;
    reg [189:0] held_status;            // core domain
    wire        acknowledge_seen;
    wire        idle = (acknowledge_seen == request);
    wire        copy = idle & waiting;

    always @(posedge hclk) begin
        if (!hresetn) begin
            request <= 1'b0;
            waiting <= 1'b0;
            snapshot_valid <= 1'b0;
        end else if (~core_running) begin
            waiting <= 1'b0;
            snapshot_valid <= 1'b0;
        end else if (idle) begin
            request <= ~request;
            waiting <= 1'b1;
            if (waiting)
                snapshot_valid <= 1'b1;
        end
    end

    always @(posedge hclk) begin
        if (copy)
            snapshot <= held_status;
    end

    // CORE SIDE
    // Held data has no reset, so a reset of either side never leaves a mixture.
    reg         acknowledge;
    wire        request_seen;
    wire        capture = (request_seen != acknowledge);

    rbp_sync #(.STAGES(3), .WIDTH(1)) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    always @(posedge core_clk) begin
        if (!core_rst_n)
            acknowledge <= 1'b0;
        else if (capture)
            acknowledge <= request_seen;
    end

    always @(posedge core_clk) begin
        if (capture)
            held_status <= status_live;
    end

    rbp_sync #(.STAGES(2), .WIDTH(1)) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

endmodule
