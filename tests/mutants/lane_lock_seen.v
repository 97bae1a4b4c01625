// Lane lock as the back end and the tile see it, for the proof of mutant 6
module lane_lock_seen (
    input         clk,
    input         rst_n,
    input         newest_valid,
    input         slice_hit,
    input  [6:0]  slice_offset,
    input         marker_near,
    input  [15:0] am_period,
    input         am_period_change,
    input         config_valid,
    input         verdict_valid,
    input         verdict_good,
    input         verdict_uncorrectable,
    output [6:0]  shift_offset,
    output        window_delayed,
    output        beat_valid,
    output        beat_first,
    output        beat_marker_slot,
    output        beat_locked,
    output        locked,
    output        lock_lost,
    output        marker_good
);

    // Lane reset of at least eight cycles
    // The lane sequencer holds a lane reset for eight cycles, and a core reset holds it for at least
    // 28 cycles.
    reg [2:0] reset_left;
    reg       reset_local_n;

    always @(posedge clk) begin
        if (!rst_n)
            reset_left <= 3'd7;
        else if (reset_left != 3'd0)
            reset_left <= reset_left - 3'd1;
    end

    wire lane_reset_n = rst_n & (reset_left == 3'd0);

    // The front end, the back end and the tile each register the lane reset once, so all three
    // local resets are this one.
    always @(posedge clk) begin
        reset_local_n <= lane_reset_n;
    end

    wire beat_valid_lock;
    wire beat_first_lock;
    wire beat_marker_slot_lock;
    wire beat_locked_lock;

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
        .beat_valid            (beat_valid_lock),
        .beat_first            (beat_first_lock),
        .beat_marker_slot      (beat_marker_slot_lock),
        .beat_locked           (beat_locked_lock),
        .locked                (locked),
        .lock_lost             (lock_lost),
        .marker_good           (marker_good)
    );

    // Beat flags while the readers are out of reset
    // In reset the back end clears open_q and the tile clears input_valid, and neither reads a beat
    // flag into anything that lasts past the reset.
    assign beat_valid = beat_valid_lock & reset_local_n;
    assign beat_first = beat_first_lock & reset_local_n;
    assign beat_marker_slot = beat_marker_slot_lock & reset_local_n;
    assign beat_locked = beat_locked_lock & reset_local_n;

endmodule
