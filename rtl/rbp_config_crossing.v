// Configuration handshake from the register clock into the core clock.
module rbp_config_crossing (
    // REGISTER SIDE
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        config_enable,
    input  wire [11:0] config_tile_size,
    input  wire [26:0] config_offset_mask,
    input  wire        config_changed,
    output reg         cfg_pending,
    output reg         core_ready,
    output wire        core_running,        // core out of reset, synchronized to hclk

    // CORE SIDE
    input  wire        core_clk,
    input  wire        core_rst_n,
    output reg         cfg_valid,
    output reg         cfg_enable,
    output reg  [11:0] cfg_tile_size,
    output reg  [26:0] cfg_offset_mask
);

    // REGISTER SIDE
    // A send toggles request with the word already in held_config. Sends wait
    // until the previous one is acknowledged and the core is out of reset.
    // Held data has no reset because a capture may be under way in the core
    // while hresetn is low.
    reg         request;
    reg         resend;
    reg  [39:0] held_config;
    wire        acknowledge_seen;
    wire        idle = (acknowledge_seen == request);
    wire        launch = idle & resend & core_running;
    wire        delivered = idle & ~resend & core_running;

    always @(posedge hclk) begin
        if (launch)
            held_config <= {config_enable, config_tile_size, config_offset_mask};
    end

    // A core reset clears the core's acknowledge, so request returns to 0 as
    // soon as the reset is seen here. The core's request synchronizer is held
    // in reset meanwhile, and the minimum core reset outlasts this, so after
    // the reset the core sees only requests launched after it.
    always @(posedge hclk) begin
        if (!hresetn) begin
            request <= 1'b0;
            resend <= 1'b1;
            cfg_pending <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            if (~core_running)
                request <= 1'b0;
            else if (launch)
                request <= ~request;

            if (config_changed | ~core_running)
                resend <= 1'b1;
            else if (launch)
                resend <= 1'b0;

            if (config_changed)
                cfg_pending <= 1'b1;
            else if (delivered)
                cfg_pending <= 1'b0;

            if (~core_running)
                core_ready <= 1'b0;
            else if (delivered)
                core_ready <= 1'b1;
        end
    end

    // CORE SIDE
    reg         acknowledge;
    reg         running;
    wire        request_seen;
    wire        capture = (request_seen != acknowledge);

    rbp_sync #(.STAGES(3), .WIDTH(1)) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // Acknowledge clears one cycle after running falls, so the register side
    // sees the core leave its run no later than it sees the cleared
    // acknowledge, and never takes the reset for a delivery.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            running <= 1'b0;
            cfg_valid <= 1'b0;
            if (!running)
                acknowledge <= 1'b0;
        end else begin
            running <= 1'b1;
            if (capture) begin
                acknowledge <= request_seen;
                cfg_valid <= 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (capture) begin
            cfg_enable <= held_config[39];
            cfg_tile_size <= held_config[38:27];
            cfg_offset_mask <= held_config[26:0];
        end
    end

    // BACK TO THE REGISTER SIDE
    rbp_sync #(.STAGES(2), .WIDTH(1)) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    rbp_sync #(.STAGES(2), .WIDTH(1)) u_running_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (running),
        .q     (core_running)
    );

endmodule
