// Receive back end of one lane: codeword buffer, SRAM, corrector, deframer and the codeword tags.
// A tag is made when the last beat of a codeword leaves the aligner after 68 valid beats from its first,
// which is exactly when the tile will decode it. It moves to the deframer with the tile's first error
// beat and is used until the status, so two tags are enough.
module lane_back (
    input         clk,
    input         rst_n,
    input         beat_valid,
    input         beat_first,
    input  [79:0] beat_data,
    input         beat_marker_slot,
    input         beat_locked,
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
    output        verdict_valid,
    output        verdict_good,
    output        verdict_uncorrectable,
    output        count_corrected_codeword,
    output        count_uncorrectable,
    output [3:0]  count_symbols,
    output        flit_idle
);

    // Local reset
    // The lane reset spans both bands of the lane, so each band takes it from a register of
    // its own, one cycle later.
    (* keep *) reg reset_local_n;

    always @(posedge clk) begin
        reset_local_n <= rst_n;
    end

    localparam [6:0] LAST_BEAT = 7'd67;

    reg        open_q;
    reg [6:0]  beat_count_q;
    reg        open_locked_q;
    reg        open_marker_slot_q;
    reg        decode_flit_q;
    reg        decode_marker_slot_q;
    reg        deframe_flit_q;
    reg        deframe_marker_slot_q;
    reg        flit_idle_q;

    wire        ram_enable;
    wire        ram_write;
    wire [5:0]  ram_address;
    wire [239:0] ram_write_data;
    wire [239:0] ram_read_data;
    wire [79:0] direct_beat;
    wire [79:0] held_beat;
    wire        direct_select;

    // codeword in progress at the aligner
    wire continues = beat_valid & ~beat_first & open_q;
    wire complete = continues & (beat_count_q == LAST_BEAT);
    wire complete_flit = complete & open_locked_q & beat_locked & ~open_marker_slot_q;
    wire complete_marker_slot = complete & open_marker_slot_q;

    always @(posedge clk) begin
        if (!reset_local_n) begin
            open_q <= 1'b0;
        end else begin
            open_q <= (beat_valid & beat_first) | (continues & ~complete);
        end
    end

    always @(posedge clk) begin
        if (beat_valid & beat_first) begin
            beat_count_q <= 7'd1;
            open_locked_q <= beat_locked;
            open_marker_slot_q <= beat_marker_slot;
        end else if (continues) begin
            beat_count_q <= beat_count_q + 7'd1;
            open_locked_q <= open_locked_q & beat_locked;
        end
    end

    // tags in the tile and at the deframer
    wire tile_start = tile_out_valid & tile_out_first;
    wire decode_flit_d = complete ? complete_flit : (decode_flit_q & ~tile_start);
    wire deframe_flit_d = tile_start ? decode_flit_q : (deframe_flit_q & ~tile_status_valid);

    always @(posedge clk) begin
        if (!reset_local_n) begin
            decode_flit_q <= 1'b0;
            decode_marker_slot_q <= 1'b0;
            deframe_flit_q <= 1'b0;
            deframe_marker_slot_q <= 1'b0;
            flit_idle_q <= 1'b1;
        end else begin
            decode_flit_q <= decode_flit_d;
            deframe_flit_q <= deframe_flit_d;
            if (complete)
                decode_marker_slot_q <= complete_marker_slot;
            else if (tile_start)
                decode_marker_slot_q <= 1'b0;
            if (tile_start)
                deframe_marker_slot_q <= decode_marker_slot_q;
            else if (tile_status_valid)
                deframe_marker_slot_q <= 1'b0;
            flit_idle_q <= ~decode_flit_d & ~deframe_flit_d;
        end
    end

    codeword_buffer u_buffer (
        .clk            (clk),
        .rst_n          (reset_local_n),
        .beat_data      (beat_data),
        .ram_enable     (ram_enable),
        .ram_write      (ram_write),
        .ram_address    (ram_address),
        .ram_write_data (ram_write_data),
        .ram_read_data  (ram_read_data),
        .direct_beat    (direct_beat),
        .held_beat      (held_beat),
        .direct_select  (direct_select)
    );

    cw_ram u_ram (
        .clk          (clk),
        .chip_enable  (ram_enable),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (ram_write_data),
        .read_data    (ram_read_data)
    );

    deframer u_deframer (
        .clk                       (clk),
        .rst_n                     (reset_local_n),
        .direct_beat               (direct_beat),
        .held_beat                 (held_beat),
        .direct_select             (direct_select),
        .tile_out_valid            (tile_out_valid),
        .tile_out_first            (tile_out_first),
        .tile_out_error            (tile_out_error),
        .tile_status_valid         (tile_status_valid),
        .tile_status_count         (tile_status_count),
        .tile_status_uncorrectable (tile_status_uncorrectable),
        .codeword_flit             (deframe_flit_q),
        .codeword_marker_slot      (deframe_marker_slot_q),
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
        .count_symbols             (count_symbols)
    );

    assign flit_idle = flit_idle_q;

endmodule
