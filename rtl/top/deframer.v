// Corrector and deframer of one lane, with the flit port register.
// Each buffer beat is XORed with its error beat and registered, then flit beat j is cut from corrected
// beats j and j+1. Flit beat 63 is held until the tile's status arrives and leaves with the uncorrectable
// flag. The status also gives the marker slot verdict and the counter events.
module deframer (
    input         clk,
    input         rst_n,
    input  [79:0] direct_beat,
    input  [79:0] held_beat,
    input         direct_select,
    input         tile_out_valid,
    input         tile_out_first,
    input  [79:0] tile_out_error,
    input         tile_status_valid,
    input  [3:0]  tile_status_count,
    input         tile_status_uncorrectable,
    input         codeword_flit,
    input         codeword_marker_slot,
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
    output [3:0]  count_symbols
);

    localparam [79:0] MARKER = 80'hC16821E29B5D3A0F7C94;
    localparam [6:0] LAST_FLIT_POSITION = 7'd64;

    reg [79:0] corrected_direct_q;
    reg [79:0] corrected_held_q;
    reg [79:0] previous_q;
    reg [79:0] last_flit_q;
    reg        active_q;
    reg [6:0]  position_q;
    reg        emit_q;
    reg        sof_q;
    reg        is_marker_q;
    reg [79:0] flit_data_q;
    reg        flit_valid_q;
    reg        flit_sof_q;
    reg [19:0] flit_header_q;
    reg        flit_uncorrectable_q;
    reg        verdict_valid_q;
    reg        verdict_good_q;
    reg        verdict_uncorrectable_q;
    reg        count_corrected_codeword_q;
    reg        count_uncorrectable_q;
    reg [3:0]  count_symbols_q;

    // corrector
    // The SRAM's read data has only this XOR before its register, because its clock-to-output is long.
    // The held positions get their own register, and the choice between the two is made after them.
    always @(posedge clk) begin
        corrected_direct_q <= direct_beat ^ tile_out_error;
        corrected_held_q <= held_beat ^ tile_out_error;
    end

    wire [79:0] corrected = direct_select ? corrected_direct_q : corrected_held_q;

    // Each corrected register is compared with the marker on its own, so that the select, which
    // has a wide fanout, comes only after the compare.
    wire direct_is_marker = corrected_direct_q == MARKER;
    wire held_is_marker = corrected_held_q == MARKER;

    // corrected beat position
    // Position p is corrected beat p of the codeword, on the registers 1 + p cycles after error beat 0.
    wire start = tile_out_valid & tile_out_first;
    wire [6:0] position_d = start ? 7'd0 : position_q + 7'd1;
    wire active_d = start | (active_q & (position_q != LAST_FLIT_POSITION));
    wire emit_d = active_d & codeword_flit & (position_d != 7'd0) & (position_d != LAST_FLIT_POSITION);

    always @(posedge clk) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            emit_q <= 1'b0;
            sof_q <= 1'b0;
        end else begin
            active_q <= active_d;
            emit_q <= emit_d;
            sof_q <= emit_d & (position_d == 7'd1);
        end
    end

    always @(posedge clk) begin
        position_q <= position_d;
        previous_q <= corrected;
        if (active_q & (position_q == 7'd0))
            is_marker_q <= direct_select ? direct_is_marker : held_is_marker;
        if (active_q & (position_q == LAST_FLIT_POSITION))
            last_flit_q <= {previous_q[59:0], corrected[79:60]};
    end

    // flit port register
    wire emit_last = tile_status_valid & codeword_flit;
    wire [79:0] flit_beat = {previous_q[59:0], corrected[79:60]};
    wire [79:0] flit_data_d = (flit_beat & {80{emit_q}}) | (last_flit_q & {80{emit_last}});

    always @(posedge clk) begin
        if (!rst_n) begin
            flit_data_q <= 80'd0;
            flit_valid_q <= 1'b0;
            flit_sof_q <= 1'b0;
            flit_header_q <= 20'd0;
            flit_uncorrectable_q <= 1'b0;
        end else begin
            flit_data_q <= flit_data_d;
            flit_valid_q <= emit_q | emit_last;
            flit_sof_q <= sof_q;
            if (sof_q)
                flit_header_q <= previous_q[79:60];
            flit_uncorrectable_q <= emit_last & tile_status_uncorrectable;
        end
    end

    // verdict and counter events
    wire marker_status = tile_status_valid & codeword_marker_slot;
    wire flit_status = tile_status_valid & codeword_flit;
    wire marker_good = marker_status & ~tile_status_uncorrectable & is_marker_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            verdict_valid_q <= 1'b0;
            verdict_good_q <= 1'b0;
            verdict_uncorrectable_q <= 1'b0;
            count_corrected_codeword_q <= 1'b0;
            count_uncorrectable_q <= 1'b0;
            count_symbols_q <= 4'd0;
        end else begin
            verdict_valid_q <= marker_status;
            verdict_good_q <= marker_good;
            verdict_uncorrectable_q <= marker_status & tile_status_uncorrectable;
            count_corrected_codeword_q <= flit_status & ~tile_status_uncorrectable & (tile_status_count != 4'd0);
            count_uncorrectable_q <= flit_status & tile_status_uncorrectable;
            count_symbols_q <= (flit_status & ~tile_status_uncorrectable) ? tile_status_count : 4'd0;
        end
    end

    assign flit_data = flit_data_q;
    assign flit_valid = flit_valid_q;
    assign flit_sof = flit_sof_q;
    assign flit_header = flit_header_q;
    assign flit_uncorrectable = flit_uncorrectable_q;
    assign verdict_valid = verdict_valid_q;
    assign verdict_good = verdict_good_q;
    assign verdict_uncorrectable = verdict_uncorrectable_q;
    assign count_corrected_codeword = count_corrected_codeword_q;
    assign count_uncorrectable = count_uncorrectable_q;
    assign count_symbols = count_symbols_q;

endmodule
