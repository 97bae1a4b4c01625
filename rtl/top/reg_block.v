// Register block in the reg_clk domain. It answers the register port, keeps
// LANE_ENABLE and AM_PERIOD, and sends them to the core as one bundle over a
// four-phase request/acknowledge crossing after every change and every reset.
// Counter reads are passed to the core over a second crossing and acknowledged
// on the port only once the core has returned the value.
module reg_block #(
    parameter LANES = 12
) (
    input  wire             reg_clk,
    input  wire             rst_n,
    input  wire             reg_req,
    input  wire             reg_write,
    input  wire [11:0]      reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]      reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg              reg_ack,
    output reg  [31:0]      reg_rdata,

    input  wire             core_reset_n,
    input  wire [LANES-1:0] locked,

    output reg              config_request,
    output reg  [15:0]      config_am_period,
    output reg  [LANES-1:0] config_lane_enable,
    input  wire             config_acknowledge,

    output reg              read_request,
    output reg  [3:0]       read_lane,
    output reg  [2:0]       read_index,
    input  wire             read_acknowledge,
    input  wire [31:0]      read_data
);

    localparam [7:0]  REVISION = 8'd1;
    localparam [7:0]  LANE_COUNT = LANES[7:0];
    localparam [15:0] AM_PERIOD_RESET = 16'd4;
    localparam [15:0] AM_PERIOD_MINIMUM = 16'd2;

    genvar l;

    // Signals from the core
    wire             core_reset_seen_n;
    wire             config_acknowledge_seen;
    wire             read_acknowledge_seen;
    wire [LANES-1:0] locked_seen;

    sync_bit u_core_reset_sync (
        .clk      (reg_clk),
        .data_in  (core_reset_n),
        .data_out (core_reset_seen_n)
    );

    sync_bit u_config_acknowledge_sync (
        .clk      (reg_clk),
        .data_in  (config_acknowledge),
        .data_out (config_acknowledge_seen)
    );

    sync_bit u_read_acknowledge_sync (
        .clk      (reg_clk),
        .data_in  (read_acknowledge),
        .data_out (read_acknowledge_seen)
    );

    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            sync_bit u_locked_sync (
                .clk      (reg_clk),
                .data_in  (locked[l]),
                .data_out (locked_seen[l])
            );
        end
    endgenerate

    wire core_in_reset = !core_reset_seen_n;

    // Address decode
    wire request_open = reg_req && !reg_ack;

    wire address_info = reg_addr == 12'h000;
    wire address_lane_enable = reg_addr == 12'h001;
    wire address_am_period = reg_addr == 12'h002;
    wire address_status = reg_addr == 12'h003;
    wire address_counter = (reg_addr[11:7] == 5'b00010) && ({4'd0, reg_addr[6:3]} < LANE_COUNT) && (reg_addr[2:0] < 3'd5);

    wire counter_access = request_open && !reg_write && address_counter;
    wire local_access = request_open && !counter_access;
    wire write_lane_enable = request_open && reg_write && address_lane_enable;
    wire write_am_period = request_open && reg_write && address_am_period;
    wire config_write = write_lane_enable || write_am_period;

    // Configuration registers
    reg [LANES-1:0] lane_enable;
    reg [15:0]      am_period;

    always @(posedge reg_clk) begin
        if (!rst_n) begin
            lane_enable <= {LANES{1'b1}};
            am_period <= AM_PERIOD_RESET;
        end else begin
            if (write_lane_enable) begin
                lane_enable <= reg_wdata[LANES-1:0];
            end
            if (write_am_period) begin
                am_period <= (reg_wdata[15:0] < AM_PERIOD_MINIMUM) ? AM_PERIOD_MINIMUM : reg_wdata[15:0];
            end
        end
    end

    // Configuration transfer
    reg config_pending;
    reg reset_bundle_pending;
    reg config_applied;

    wire config_launch = rst_n && !config_request && !config_acknowledge_seen && !core_in_reset && (config_pending || reset_bundle_pending);
    wire config_done = config_request && config_acknowledge_seen;

    always @(posedge reg_clk) begin
        if (!rst_n) begin
            config_request <= 1'b0;
            config_pending <= 1'b0;
            reset_bundle_pending <= 1'b1;
            config_applied <= 1'b0;
        end else begin
            if (config_launch) begin
                config_request <= 1'b1;
            end else if (config_done) begin
                config_request <= 1'b0;
            end

            if (config_write || core_in_reset) begin
                config_pending <= 1'b1;
            end else if (config_launch && !reset_bundle_pending) begin
                config_pending <= 1'b0;
            end

            if (config_launch) begin
                reset_bundle_pending <= 1'b0;
            end

            if (config_write || core_in_reset) begin
                config_applied <= 1'b0;
            end else if (config_done && !config_pending && !reset_bundle_pending) begin
                config_applied <= 1'b1;
            end
        end
    end

    // The bundle source has no reset, so that a register port reset in
    // mid-transfer cannot change it under the core. It is loaded only when no
    // transfer is open and the acknowledge is low. After a reset it first
    // takes the reset values, and a write made meanwhile follows in the next
    // bundle.
    always @(posedge reg_clk) begin
        if (config_launch) begin
            config_am_period <= reset_bundle_pending ? AM_PERIOD_RESET : am_period;
            config_lane_enable <= reset_bundle_pending ? {LANES{1'b1}} : lane_enable;
        end
    end

    // Counter read transfer
    wire read_launch = rst_n && counter_access && !read_request && !read_acknowledge_seen && !core_in_reset;
    wire read_done = read_request && read_acknowledge_seen && !core_in_reset;

    always @(posedge reg_clk) begin
        if (!rst_n) begin
            read_request <= 1'b0;
        end else if (read_launch) begin
            read_request <= 1'b1;
        end else if (read_done) begin
            read_request <= 1'b0;
        end
    end

    always @(posedge reg_clk) begin
        if (read_launch) begin
            read_lane <= reg_addr[6:3];
            read_index <= reg_addr[2:0];
        end
    end

    // Local read data
    wire [31:0] info_value = {16'd0, REVISION, LANE_COUNT};
    wire [31:0] lane_enable_value = {{(32-LANES){1'b0}}, lane_enable};
    wire [31:0] am_period_value = {16'd0, am_period};
    wire [31:0] status_value = {{(16-LANES){1'b0}}, locked_seen, 14'd0, core_in_reset, config_applied};

    reg [31:0] local_data;

    always @(*) begin
        local_data = 32'd0;
        if (!reg_write) begin
            if (address_info) begin
                local_data = info_value;
            end
            if (address_lane_enable) begin
                local_data = lane_enable_value;
            end
            if (address_am_period) begin
                local_data = am_period_value;
            end
            if (address_status) begin
                local_data = status_value;
            end
        end
    end

    // Register port
    always @(posedge reg_clk) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= local_access || read_done;
            if (read_done) begin
                reg_rdata <= read_data;
            end else if (local_access) begin
                reg_rdata <= local_data;
            end else begin
                reg_rdata <= 32'd0;
            end
        end
    end

endmodule
