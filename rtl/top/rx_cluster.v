// Receive cluster: one lane column per lane, the register block and the pass-through
module rx_cluster #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire [80*LANES-1:0]  rx_data,
    input  wire [LANES-1:0]     rx_valid,

    output wire [80*LANES-1:0]  flit_data,
    output wire [LANES-1:0]     flit_valid,
    output wire [LANES-1:0]     flit_sof,
    output wire [LANES-1:0]     flit_uncorrectable,
    output wire [20*LANES-1:0]  flit_header,

    input  wire [1279:0]        pass_in,
    output wire [1279:0]        pass_out,

    input  wire                 reg_clk,
    input  wire                 reg_rst_n,
    input  wire                 reg_req,
    input  wire                 reg_write,
    input  wire [11:0]          reg_addr,
    input  wire [31:0]          reg_wdata,
    output wire                 reg_ack,
    output wire [31:0]          reg_rdata,

    input  wire                 scan_en,
    input  wire                 test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4*LANES+7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [4*LANES+7:0]   scan_out
);

    localparam SCAN_CHAINS = 4 * LANES + 8;

    genvar l;

    // Resets
    wire core_reset_n;
    wire register_reset_n;
    wire register_reset_seen_n;

    reset_sync u_core_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_n)
    );

    reset_sync u_reg_reset (
        .clk         (reg_clk),
        .reset_in_n  (reg_rst_n),
        .reset_out_n (register_reset_n)
    );

    // The core refuses register transfers while the register port is in reset.
    sync_bit u_reg_reset_sync (
        .clk      (clk),
        .data_in  (register_reset_n),
        .data_out (register_reset_seen_n)
    );

    // Register block and its core side
    wire                config_request;
    wire [15:0]         config_am_period;
    wire [LANES-1:0]    config_lane_enable;
    wire                config_acknowledge;

    wire                read_request;
    wire [3:0]          read_lane;
    wire [2:0]          read_index;
    wire                read_acknowledge;
    wire [31:0]         read_data;

    wire [LANES-1:0]    locked;
    wire [16*LANES-1:0] am_period;
    wire [LANES-1:0]    am_period_change;
    wire [LANES-1:0]    config_valid;
    wire [LANES-1:0]    lane_enable;
    wire [LANES-1:0]    snapshot;
    wire [3*LANES-1:0]  snapshot_index;
    wire [32*LANES-1:0] snapshot_data;

    reg_block #(
        .LANES (LANES)
    ) u_regs (
        .reg_clk            (reg_clk),
        .rst_n              (register_reset_n),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .core_reset_n       (core_reset_n),
        .locked             (locked),
        .config_request     (config_request),
        .config_am_period   (config_am_period),
        .config_lane_enable (config_lane_enable),
        .config_acknowledge (config_acknowledge),
        .read_request       (read_request),
        .read_lane          (read_lane),
        .read_index         (read_index),
        .read_acknowledge   (read_acknowledge),
        .read_data          (read_data)
    );

    config_receiver #(
        .LANES (LANES)
    ) u_config (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .register_reset_n   (register_reset_seen_n),
        .config_request     (config_request),
        .config_am_period   (config_am_period),
        .config_lane_enable (config_lane_enable),
        .config_acknowledge (config_acknowledge),
        .am_period          (am_period),
        .am_period_change   (am_period_change),
        .config_valid       (config_valid),
        .lane_enable        (lane_enable)
    );

    counter_reader #(
        .LANES (LANES)
    ) u_reader (
        .clk              (clk),
        .rst_n            (core_reset_n),
        .register_reset_n (register_reset_seen_n),
        .read_request     (read_request),
        .read_lane        (read_lane),
        .read_index       (read_index),
        .read_acknowledge (read_acknowledge),
        .read_data        (read_data),
        .snapshot         (snapshot),
        .snapshot_index   (snapshot_index),
        .snapshot_data    (snapshot_data)
    );

    // Pass-through
    pass_through u_pass (
        .clk      (clk),
        .pass_in  (pass_in),
        .pass_out (pass_out)
    );

    // Lane columns
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            wire        lane_clk;
            wire        lane_rst_n;
            wire        clock_on;

            wire        beat_valid;
            wire        beat_first;
            wire [79:0] beat_data;
            wire        beat_marker_slot;
            wire        beat_locked;
            wire        lock_lost;

            wire        tile_out_valid;
            wire        tile_out_first;
            wire [79:0] tile_out_error;
            wire        tile_status_valid;
            wire [3:0]  tile_status_count;
            wire        tile_status_uncorrectable;

            // The early flag is already in the uncorrectable flag, and the
            // tile's scan outputs are joined to the chains in layout.
            /* verilator lint_off UNUSEDSIGNAL */
            wire        tile_status_early;
            wire [3:0]  tile_scan_out;
            /* verilator lint_on UNUSEDSIGNAL */

            wire        verdict_valid;
            wire        verdict_good;
            wire        verdict_uncorrectable;
            wire        count_corrected_codeword;
            wire        count_uncorrectable;
            wire [3:0]  count_symbols;
            wire        count_marker;
            wire        flit_idle;

            lane_front u_front (
                .clk                   (lane_clk),
                .rst_n                 (lane_rst_n),
                .rx_data               (rx_data[80*l +: 80]),
                .rx_valid              (rx_valid[l]),
                .am_period             (am_period[16*l +: 16]),
                .am_period_change      (am_period_change[l]),
                .config_valid          (config_valid[l]),
                .verdict_valid         (verdict_valid),
                .verdict_good          (verdict_good),
                .verdict_uncorrectable (verdict_uncorrectable),
                .beat_valid            (beat_valid),
                .beat_first            (beat_first),
                .beat_data             (beat_data),
                .beat_marker_slot      (beat_marker_slot),
                .beat_locked           (beat_locked),
                .locked                (locked[l]),
                .lock_lost             (lock_lost),
                .marker_good           (count_marker)
            );

            dec_tile u_tile (
                .clk                  (clk),
                .rst_n                (lane_rst_n),
                .clock_enable         (clock_on),
                .in_valid             (beat_valid),
                .in_first             (beat_first),
                .in_data              (beat_data),
                .out_valid            (tile_out_valid),
                .out_first            (tile_out_first),
                .out_error            (tile_out_error),
                .status_valid         (tile_status_valid),
                .status_count         (tile_status_count),
                .status_early         (tile_status_early),
                .status_uncorrectable (tile_status_uncorrectable),
                .scan_en              (scan_en),
                .test_mode            (test_mode),
                .scan_in              (scan_in[4*l +: 4]),
                .scan_out             (tile_scan_out)
            );

            lane_back u_back (
                .clk                       (lane_clk),
                .rst_n                     (lane_rst_n),
                .beat_valid                (beat_valid),
                .beat_first                (beat_first),
                .beat_data                 (beat_data),
                .beat_marker_slot          (beat_marker_slot),
                .beat_locked               (beat_locked),
                .tile_out_valid            (tile_out_valid),
                .tile_out_first            (tile_out_first),
                .tile_out_error            (tile_out_error),
                .tile_status_valid         (tile_status_valid),
                .tile_status_count         (tile_status_count),
                .tile_status_uncorrectable (tile_status_uncorrectable),
                .flit_data                 (flit_data[80*l +: 80]),
                .flit_valid                (flit_valid[l]),
                .flit_sof                  (flit_sof[l]),
                .flit_header               (flit_header[20*l +: 20]),
                .flit_uncorrectable        (flit_uncorrectable[l]),
                .verdict_valid             (verdict_valid),
                .verdict_good              (verdict_good),
                .verdict_uncorrectable     (verdict_uncorrectable),
                .count_corrected_codeword  (count_corrected_codeword),
                .count_uncorrectable       (count_uncorrectable),
                .count_symbols             (count_symbols),
                .flit_idle                 (flit_idle)
            );

            lane_counters u_counters (
                .clk                      (clk),
                .rst_n                    (core_reset_n),
                .count_corrected_codeword (count_corrected_codeword),
                .count_uncorrectable      (count_uncorrectable),
                .count_symbols            (count_symbols),
                .count_marker             (count_marker),
                .lock_lost                (lock_lost),
                .snapshot                 (snapshot[l]),
                .snapshot_index           (snapshot_index[3*l +: 3]),
                .snapshot_data            (snapshot_data[32*l +: 32])
            );

            lane_control u_control (
                .clk          (clk),
                .rst_n        (core_reset_n),
                .test_mode    (test_mode),
                .lane_enable  (lane_enable[l]),
                .config_valid (config_valid[l]),
                .flit_idle    (flit_idle),
                .clock_on     (clock_on),
                .lane_clk     (lane_clk),
                .lane_rst_n   (lane_rst_n)
            );
        end
    endgenerate

    // Chains are stitched in layout.
    assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
