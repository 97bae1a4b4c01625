// RS(544,514) decoder tile. Beats are registered, summed into syndromes, solved
// by the riBM, counted by the root search and corrected by the Chien and Forney
// unit, which returns an error beat for every received beat and a status word per
// codeword. An uncorrectable codeword gets error beats of zero. The pipeline never
// stalls, so error beat 0 leaves 39 clocks after the last beat was presented.

module dec_tile (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clock_enable,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire [79:0] in_data,
    output reg         out_valid,
    output reg         out_first,
    output reg  [79:0] out_error,
    output reg         status_valid,
    output reg  [3:0]  status_count,
    output reg         status_early,
    output reg         status_uncorrectable,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // Local reset copies
    // The reset port reaches about 2,500 synchronous resets, more than a port budget leaves time
    // for, so each part of the tile takes it from a register of its own, one cycle later.
    (* keep *) reg reset_tile_n;
    (* keep *) reg reset_solver_n;
    (* keep *) reg reset_search_n;

    // Tile clock gate, held open in reset because the resets are synchronous
    wire tile_clk;

    clock_gate tile_gate (
        .clk         (clk),
        .enable      (clock_enable || !rst_n || !reset_tile_n),
        .test_enable (test_mode),
        .gated_clk   (tile_clk)
    );

    always @(posedge tile_clk) begin
        reset_tile_n <= rst_n;
        reset_solver_n <= rst_n;
        reset_search_n <= rst_n;
    end

    // Scan chains are stitched in layout
    assign scan_out = 4'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire scan_unused = scan_en ^ (^scan_in);
    /* verilator lint_on UNUSEDSIGNAL */

    // Input registers
    reg        input_valid;
    reg        input_first;
    reg [79:0] input_data;

    always @(posedge tile_clk) begin
        if (!reset_tile_n) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
        end
        else begin
            input_valid <= in_valid;
            input_first <= in_valid && in_first;
        end
    end

    // The first-beat flag clears 300 syndrome bits late in the cycle, so the
    // syndrome unit gets its own copies, one per five syndromes
    (* keep *) reg [5:0] syndrome_first;

    always @(posedge tile_clk) begin
        if (!reset_tile_n)
            syndrome_first <= 6'd0;
        else
            syndrome_first <= {6{in_valid && in_first}};
    end

    always @(posedge tile_clk) begin
        if (in_valid)
            input_data <= in_data;
    end

    // Codeword tracking; a gap in mid-codeword abandons it
    reg       codeword_open;
    reg [6:0] beat_count;

    wire beat_accept = input_valid && (input_first || codeword_open);
    wire beat_last = input_valid && !input_first && codeword_open && beat_count == 7'd67;

    always @(posedge tile_clk) begin
        if (!reset_tile_n) begin
            codeword_open <= 1'b0;
            beat_count <= 7'd0;
        end
        else if (input_valid && input_first) begin
            codeword_open <= 1'b1;
            beat_count <= 7'd1;
        end
        else if (!input_valid) begin
            codeword_open <= 1'b0;
        end
        else if (codeword_open) begin
            beat_count <= beat_count + 7'd1;
            if (beat_count == 7'd67)
                codeword_open <= 1'b0;
        end
    end

    // Units
    wire [299:0] syndrome_next;

    syndrome u_syndrome (
        .clk           (tile_clk),
        .beat_valid    (beat_accept),
        .beat_first    (syndrome_first),
        .beat          (input_data),
        .syndrome_next (syndrome_next)
    );

    wire [159:0] lambda;
    wire [149:0] omega;
    wire [4:0]   length;
    wire [159:0] lambda_next;
    wire         finishing;
    wire         solved;

    ribm u_ribm (
        .clk         (tile_clk),
        .rst_n       (reset_solver_n),
        .start       (beat_last),
        .syndrome    (syndrome_next),
        .lambda      (lambda),
        .omega       (omega),
        .length      (length),
        .lambda_next (lambda_next),
        .finishing   (finishing),
        .done        (solved)
    );

    // Root count over all 544 positions, done before the corrector's search begins
    wire       result_valid;
    wire       result_early;
    wire       result_late;
    wire [3:0] result_count;

    root_search u_root_search (
        .clk           (tile_clk),
        .rst_n         (reset_search_n),
        .finishing     (finishing),
        .lambda_next   (lambda_next),
        .load          (solved),
        .lambda        (lambda),
        .length        (length),
        .result_valid  (result_valid),
        .result_early  (result_early),
        .result_late   (result_late),
        .result_count  (result_count)
    );

    // The corrector's search starts three clocks after the solver, which holds its result until
    // the next codeword's syndromes arrive at least 68 clocks later
    reg [2:0] search_delay;

    always @(posedge tile_clk) begin
        if (!reset_search_n)
            search_delay <= 3'd0;
        else
            search_delay <= {search_delay[1:0], solved};
    end

    wire        error_valid;
    wire        error_first;
    wire        error_last;
    wire [79:0] error_value;

    chien_forney u_chien_forney (
        .clk         (tile_clk),
        .rst_n       (reset_search_n),
        .load        (search_delay[2]),
        .lambda      (lambda),
        .omega       (omega),
        .error_valid (error_valid),
        .error_first (error_first),
        .error_last  (error_last),
        .error_value (error_value)
    );

    // Verdict, known in the cycle of the first error value and held for the codeword
    reg       verdict_uncorrectable;
    reg       verdict_early;
    reg [3:0] verdict_count;

    wire uncorrectable_now = result_early || result_late;
    wire uncorrectable = result_valid ? uncorrectable_now : verdict_uncorrectable;

    always @(posedge tile_clk) begin
        if (!reset_tile_n) begin
            verdict_uncorrectable <= 1'b0;
            verdict_early <= 1'b0;
            verdict_count <= 4'd0;
        end
        else if (result_valid) begin
            verdict_uncorrectable <= uncorrectable_now;
            verdict_early <= result_early;
            verdict_count <= result_count;
        end
    end

    // Output registers, zero while not valid and for an uncorrectable codeword
    always @(posedge tile_clk) begin
        if (!reset_tile_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_error <= 80'd0;
        end
        else begin
            out_valid <= error_valid;
            out_first <= error_first;
            out_error <= error_valid && !uncorrectable ? error_value : 80'd0;
        end
    end

    // Status, one clock after the last error beat and held until the next codeword's
    reg status_due;

    always @(posedge tile_clk) begin
        if (!reset_tile_n) begin
            status_due <= 1'b0;
            status_valid <= 1'b0;
            status_count <= 4'd0;
            status_early <= 1'b0;
            status_uncorrectable <= 1'b0;
        end
        else begin
            status_due <= error_last;
            status_valid <= status_due;
            if (status_due) begin
                status_count <= verdict_uncorrectable ? 4'd0 : verdict_count;
                status_early <= verdict_early;
                status_uncorrectable <= verdict_uncorrectable;
            end
        end
    end

endmodule
