// Locator, length and load of the root search as the solver gives them, for the proof of mutant 92.
// The solver changes its locator and length only while it iterates, and its done comes with the last
// iteration. The next start is the tile's next last beat, at least 68 cycles after the one before and
// so at least 37 cycles after done. Here they may change in any cycle outside that window.
module solver_hold (
    input          clk,
    input          rst_n,
    input          load_request,
    input  [159:0] lambda_new,
    input  [4:0]   length_new,
    output         load,
    output [159:0] lambda,
    output [4:0]   length
);

    localparam [5:0] QUIET_CYCLES = 6'd37;

    reg [5:0]   quiet_left;
    reg [159:0] lambda_q;
    reg [4:0]   length_q;

    assign load = load_request & (quiet_left == 6'd0);

    always @(posedge clk) begin
        if (!rst_n)
            quiet_left <= 6'd0;
        else if (load)
            quiet_left <= QUIET_CYCLES;
        else if (quiet_left != 6'd0)
            quiet_left <= quiet_left - 6'd1;
    end

    always @(posedge clk) begin
        if (~load & (quiet_left == 6'd0)) begin
            lambda_q <= lambda_new;
            length_q <= length_new;
        end
    end

    assign lambda = lambda_q;
    assign length = length_q;

endmodule
