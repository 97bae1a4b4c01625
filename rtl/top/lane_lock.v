// Codeword lock of one lane: search, confirm and locked.
// In search the aligner shows each window one cycle late, shifted by the offset that the slice search
// found in it, so that a candidate's first beat reaches the full compare two cycles after the search.
// A candidate that passes starts the beat and codeword counters at beat 4 of codeword 0. In confirm the
// first beat of the codeword AM_PERIOD codewords later is compared in the same way, and a match locks the
// lane. While locked, only the verdicts on decoded marker slots decide whether the lock is kept.
module lane_lock (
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

    localparam [1:0] SEARCH = 2'd0;
    localparam [1:0] CONFIRM = 2'd1;
    localparam [1:0] LOCKED = 2'd2;
    localparam [6:0] LAST_BEAT = 7'd67;

    // A passing candidate is decided three cycles after its window was searched, when the aligner
    // computes beat 4 of its codeword.
    localparam [6:0] BEAT_AFTER_PASS = 7'd4;

    reg [1:0] state_q;
    reg [2:0] candidate_q;
    reg [1:0] check_q;
    reg [6:0] shift_offset_q;
    reg       window_delayed_q;
    reg [6:0] beat_offset_q;
    reg [6:0] check_offset_q;
    reg [6:0] beat_index_q;
    reg [15:0] codewords_left_q;
    reg [1:0] misses_q;
    reg       beat_valid_q;
    reg       beat_first_q;
    reg       beat_marker_slot_q;
    reg       beat_locked_q;
    reg       lock_lost_q;
    reg       marker_good_q;
    reg       locked_q;

    // events
    wire searching = state_q == SEARCH;
    wire confirming = state_q == CONFIRM;
    wire is_locked = state_q == LOCKED;
    wire running = confirming | is_locked;
    wire hold_search = ~config_valid | am_period_change;
    wire verdict_loss = is_locked & verdict_valid & ~verdict_good & (~verdict_uncorrectable | (misses_q == 2'd2));
    wire confirm_miss = confirming & check_q[1] & ~marker_near;
    wire confirm_pass = confirming & check_q[1] & marker_near;
    wire leave = running & (~newest_valid | hold_search | verdict_loss | confirm_miss);
    wire candidate_pass = searching & candidate_q[2] & marker_near & newest_valid & ~hold_search;
    wire advance = running & ~leave;
    wire last_beat = beat_index_q == LAST_BEAT;
    wire slot_due = codewords_left_q == 16'd0;

    reg [1:0] state_d;
    always @(*) begin
        state_d = state_q;
        if (leave)
            state_d = SEARCH;
        else if (candidate_pass)
            state_d = CONFIRM;
        else if (confirm_pass)
            state_d = LOCKED;
    end

    // state and control pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            state_q <= SEARCH;
            candidate_q <= 3'd0;
            check_q <= 2'd0;
            shift_offset_q <= 7'd0;
            window_delayed_q <= 1'b1;
            misses_q <= 2'd0;
            beat_valid_q <= 1'b0;
            beat_first_q <= 1'b0;
            beat_marker_slot_q <= 1'b0;
            beat_locked_q <= 1'b0;
            lock_lost_q <= 1'b0;
            marker_good_q <= 1'b0;
            locked_q <= 1'b0;
        end else begin
            state_q <= state_d;
            candidate_q[0] <= (state_d == SEARCH) & slice_hit;
            candidate_q[1] <= candidate_q[0] & newest_valid & ~candidate_pass;
            candidate_q[2] <= candidate_q[1] & newest_valid & ~candidate_pass;
            check_q[0] <= confirming & advance & (beat_index_q == 7'd0) & slot_due;
            check_q[1] <= check_q[0] & ~leave;
            window_delayed_q <= state_d == SEARCH;
            if (state_d == SEARCH)
                shift_offset_q <= slice_offset;
            else if (candidate_pass)
                shift_offset_q <= check_offset_q;
            if (leave | confirm_pass)
                misses_q <= 2'd0;
            else if (is_locked & verdict_valid & verdict_good)
                misses_q <= 2'd0;
            else if (is_locked & verdict_valid & verdict_uncorrectable)
                misses_q <= misses_q + 2'd1;
            beat_valid_q <= advance;
            beat_first_q <= advance & (beat_index_q == 7'd0);
            beat_marker_slot_q <= advance & (beat_index_q == 7'd0) & slot_due;
            beat_locked_q <= advance & is_locked;
            lock_lost_q <= is_locked & leave;
            marker_good_q <= is_locked & verdict_valid & verdict_good;
            locked_q <= state_d == LOCKED;
        end
    end

    // offsets and counters
    always @(posedge clk) begin
        beat_offset_q <= shift_offset_q;
        check_offset_q <= beat_offset_q;
        if (candidate_pass) begin
            beat_index_q <= BEAT_AFTER_PASS;
            codewords_left_q <= 16'd0;
        end else if (advance) begin
            beat_index_q <= last_beat ? 7'd0 : beat_index_q + 7'd1;
            if (last_beat)
                codewords_left_q <= slot_due ? am_period - 16'd1 : codewords_left_q - 16'd1;
        end
    end

    assign shift_offset = shift_offset_q;
    assign window_delayed = window_delayed_q;
    assign beat_valid = beat_valid_q;
    assign beat_first = beat_first_q;
    assign beat_marker_slot = beat_marker_slot_q;
    assign beat_locked = beat_locked_q;
    // STATUS takes this through a synchronizer, so it must come straight from a flop
    assign locked = locked_q;
    assign lock_lost = lock_lost_q;
    assign marker_good = marker_good_q;

endmodule
