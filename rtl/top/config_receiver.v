// Core side of the configuration transfer. When the synchronized request
// rises we take the whole bundle from the register block's held source and
// acknowledge it, then apply it a cycle later and hand each lane its own
// registered copy. A bundle whose AM_PERIOD differs from the applied one gives
// every lane a one-cycle change pulse together with the new value.
module config_receiver #(
    parameter LANES = 12
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                register_reset_n,

    input  wire                config_request,
    input  wire [15:0]         config_am_period,
    input  wire [LANES-1:0]    config_lane_enable,
    output reg                 config_acknowledge,

    output reg  [16*LANES-1:0] am_period,
    output reg  [LANES-1:0]    am_period_change,
    output reg  [LANES-1:0]    config_valid,
    output reg  [LANES-1:0]    lane_enable
);

    localparam [15:0] AM_PERIOD_RESET = 16'd4;

    genvar l;

    // Request from the register block
    wire config_request_seen;

    sync_bit u_request_sync (
        .clk      (clk),
        .data_in  (config_request),
        .data_out (config_request_seen)
    );

    // A request is not taken while the register port is in reset.
    wire bundle_take = config_request_seen && !config_acknowledge && register_reset_n;

    // Handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            config_acknowledge <= 1'b0;
        end else if (bundle_take) begin
            config_acknowledge <= 1'b1;
        end else if (!config_request_seen) begin
            config_acknowledge <= 1'b0;
        end
    end

    // Bundle capture
    reg [15:0]      bundle_am_period;
    reg [LANES-1:0] bundle_lane_enable;
    reg             bundle_taken;

    always @(posedge clk) begin
        if (bundle_take) begin
            bundle_am_period <= config_am_period;
            bundle_lane_enable <= config_lane_enable;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bundle_taken <= 1'b0;
        end else begin
            bundle_taken <= bundle_take;
        end
    end

    // Applied configuration
    reg [15:0]      applied_am_period;
    reg [LANES-1:0] applied_lane_enable;
    reg             applied_change;
    reg             applied_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            applied_am_period <= AM_PERIOD_RESET;
            applied_lane_enable <= {LANES{1'b1}};
            applied_change <= 1'b0;
            applied_valid <= 1'b0;
        end else begin
            applied_change <= bundle_taken && applied_valid && (bundle_am_period != applied_am_period);
            if (bundle_taken) begin
                applied_am_period <= bundle_am_period;
                applied_lane_enable <= bundle_lane_enable;
                applied_valid <= 1'b1;
            end
        end
    end

    // Per-lane copies, placed near their lanes
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            always @(posedge clk) begin
                if (!rst_n) begin
                    am_period[16*l +: 16] <= AM_PERIOD_RESET;
                    am_period_change[l] <= 1'b0;
                    config_valid[l] <= 1'b0;
                    lane_enable[l] <= 1'b1;
                end else begin
                    am_period[16*l +: 16] <= applied_am_period;
                    am_period_change[l] <= applied_change;
                    config_valid[l] <= applied_valid;
                    lane_enable[l] <= applied_lane_enable[l];
                end
            end
        end
    endgenerate

endmodule
