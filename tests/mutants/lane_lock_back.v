// Lane lock feeding the back end, for the proof of mutant 109
module lane_lock_back (
    input         clk,
    input         rst_n,
    input         newest_valid,
    input         slice_hit,
    input  [6:0]  slice_offset,
    input         marker_near,
    input  [15:0] am_period,
    input         am_period_change,
    input         config_valid,
    input  [79:0] beat_data,
    input         tile_out_valid,
    input         tile_out_first,
    input  [79:0] tile_out_error,
    input         tile_status_valid,
    input  [3:0]  tile_status_count,
    input         tile_status_uncorrectable,
    output [79:0] flit_data,
    output        flit_valid,
    output        flit_sof,
    output [19:0] flit_header,
    output        flit_uncorrectable,
    output        count_corrected_codeword,
    output        count_uncorrectable,
    output [3:0]  count_symbols,
    output        flit_idle,
    output        locked,
    output        lock_lost,
    output        marker_good
);

    // Lane reset, taken through the front end's register
    reg reset_local_n;

    always @(posedge clk) begin
        reset_local_n <= rst_n;
    end

    wire [6:0] shift_offset;
    wire       window_delayed;
    wire       beat_valid;
    wire       beat_first;
    wire       beat_marker_slot;
    wire       beat_locked;
    wire       verdict_valid;
    wire       verdict_good;
    wire       verdict_uncorrectable;

    lane_lock u_lock (
        .clk                   (clk),
        .rst_n                 (reset_local_n),
        .newest_valid          (newest_valid),
        .slice_hit             (slice_hit),
        .slice_offset          (slice_offset),
        .marker_near           (marker_near),
        .am_period             (am_period),
        .am_period_change      (am_period_change),
        .config_valid          (config_valid),
        .verdict_valid         (verdict_valid),
        .verdict_good          (verdict_good),
        .verdict_uncorrectable (verdict_uncorrectable),
        .shift_offset          (shift_offset),
        .window_delayed        (window_delayed),
        .beat_valid            (beat_valid),
        .beat_first            (beat_first),
        .beat_marker_slot      (beat_marker_slot),
        .beat_locked           (beat_locked),
        .locked                (locked),
        .lock_lost             (lock_lost),
        .marker_good           (marker_good)
    );

    lane_back u_back (
        .clk                       (clk),
        .rst_n                     (rst_n),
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
        .flit_data                 (flit_data),
        .flit_valid                (flit_valid),
        .flit_sof                  (flit_sof),
        .flit_header               (flit_header),
        .flit_uncorrectable        (flit_uncorrectable),
        .verdict_valid             (verdict_valid),
        .verdict_good              (verdict_good),
        .verdict_uncorrectable     (verdict_uncorrectable),
        .count_corrected_codeword  (count_corrected_codeword),
        .count_uncorrectable       (count_uncorrectable),
        .count_symbols             (count_symbols),
        .flit_idle                 (flit_idle)
    );

endmodule
