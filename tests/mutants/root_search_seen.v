// Root search between the solver and the tile's verdict, for the proof of mutant 92
module root_search_seen (
    input          clk,
    input          rst_n,
    input          finishing,
    input  [159:0] lambda_next,
    input          load_request,
    input  [159:0] lambda_new,
    input  [4:0]   length_new,
    output         result_valid,
    output         result_early,
    output         result_late,
    output [3:0]   result_count
);

    // Solver results
    // The solver's locator and length change only while it iterates, and its done comes with the last
    // iteration. The next start is the tile's next last beat, at least 68 cycles after the one before
    // and so at least 37 cycles after done. Both units leave reset together. Here the locator and
    // length change only with a load, which the search takes in that cycle, and a load comes in every
    // reset cycle, so the early flag is defined from the reset on.
    localparam [5:0] QUIET_CYCLES = 6'd37;

    reg [5:0]   quiet_left;
    reg [159:0] lambda_held;
    reg [4:0]   length_held;

    wire load = ~rst_n | (load_request & (quiet_left == 6'd0));
    wire [159:0] lambda = load ? lambda_new : lambda_held;
    wire [4:0] length = load ? length_new : length_held;

    always @(posedge clk) begin
        if (!rst_n)
            quiet_left <= 6'd0;
        else if (load)
            quiet_left <= QUIET_CYCLES;
        else if (quiet_left != 6'd0)
            quiet_left <= quiet_left - 6'd1;
    end

    always @(posedge clk) begin
        if (load) begin
            lambda_held <= lambda_new;
            length_held <= length_new;
        end
    end

    wire result_early_search;

    root_search u_search (
        .clk          (clk),
        .rst_n        (rst_n),
        .finishing    (finishing),
        .lambda_next  (lambda_next),
        .load         (load),
        .lambda       (lambda),
        .length       (length),
        .result_valid (result_valid),
        .result_early (result_early_search),
        .result_late  (result_late),
        .result_count (result_count)
    );

    assign result_early = result_early_search;

endmodule
