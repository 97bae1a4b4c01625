// Receive front of one lane: rx port register, aligner, marker search and lock.
// The aligned beat is ({older, newest} >> offset)[79:0] and always ends in the newest raw beat, so its
// latency does not depend on the offset. In search the aligner takes the window one beat older instead,
// which lets the full marker compare see the beat at the offset just found.
module lane_front (
    input         clk,
    input         rst_n,
    input  [79:0] rx_data,
    input         rx_valid,
    input  [15:0] am_period,
    input         am_period_change,
    input         config_valid,
    input         verdict_valid,
    input         verdict_good,
    input         verdict_uncorrectable,
    output        beat_valid,
    output        beat_first,
    output [79:0] beat_data,
    output        beat_marker_slot,
    output        beat_locked,
    output        locked,
    output        lock_lost,
    output        marker_good
);

    // Local reset
    // The lane reset spans both bands of the lane, so each band takes it from a register of
    // its own, one cycle later.
    (* keep *) reg reset_local_n;

    always @(posedge clk) begin
        reset_local_n <= rst_n;
    end

    reg [79:0] rx_data_q;
    reg        rx_valid_q;
    reg [79:0] older_q;
    reg        older_valid_q;
    reg [78:0] oldest_q;
    reg [79:0] beat_data_q;

    wire        slice_hit;
    wire [6:0]  slice_offset;
    wire        marker_near;
    wire [6:0]  shift_offset;
    wire        window_delayed;

    // rx port register and raw beat history
    always @(posedge clk) begin
        rx_data_q <= rx_data;
        older_q <= rx_data_q;
        oldest_q <= older_q[78:0];
    end

    always @(posedge clk) begin
        if (!reset_local_n) begin
            rx_valid_q <= 1'b0;
            older_valid_q <= 1'b0;
        end else begin
            rx_valid_q <= rx_valid;
            older_valid_q <= rx_valid_q;
        end
    end

    // aligner
    // The offset never exceeds 79, so after each stage we keep only the bits that the remaining
    // stages can still reach: 80 plus the largest shift left.
    wire [158:0] window = window_delayed ? {oldest_q, older_q} : {older_q[78:0], rx_data_q};
    wire [142:0] by64 = shift_offset[6] ? {48'd0, window[158:64]} : window[142:0];
    wire [110:0] by32 = shift_offset[5] ? by64[142:32] : by64[110:0];
    wire [94:0] by16 = shift_offset[4] ? by32[110:16] : by32[94:0];
    wire [86:0] by8 = shift_offset[3] ? by16[94:8] : by16[86:0];
    wire [82:0] by4 = shift_offset[2] ? by8[86:4] : by8[82:0];
    wire [80:0] by2 = shift_offset[1] ? by4[82:2] : by4[80:0];
    wire [79:0] aligned = shift_offset[0] ? by2[80:1] : by2[79:0];

    always @(posedge clk) begin
        beat_data_q <= aligned;
    end

    marker_search u_search (
        .clk          (clk),
        .slice_window ({older_q[78:0], rx_data_q[79:64]}),
        .older_valid  (older_valid_q),
        .newest_valid (rx_valid_q),
        .slice_hit    (slice_hit),
        .slice_offset (slice_offset),
        .aligned_beat (beat_data_q),
        .marker_near  (marker_near)
    );

    lane_lock u_lock (
        .clk                   (clk),
        .rst_n                 (reset_local_n),
        .newest_valid          (rx_valid_q),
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

    assign beat_data = beat_data_q;

endmodule
