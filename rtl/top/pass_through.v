// Pass-through of the neighbouring cluster's bus, two kit flops a bit
module pass_through #(
    parameter WIDTH = 1280
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] pass_in,
    output wire [WIDTH-1:0] pass_out
);

    genvar i;

    // The kit's flops have only an inverted output, so the second flop takes
    // the first's QN and the bit leaves true without any gate on its way.
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : pass_bit
            wire stage1_qn;

            DFFHQNx1_ASAP7_75t_L u_stage1 (
                .CLK (clk),
                .D   (pass_in[i]),
                .QN  (stage1_qn)
            );

            DFFHQNx1_ASAP7_75t_L u_stage2 (
                .CLK (clk),
                .D   (stage1_qn),
                .QN  (pass_out[i])
            );
        end
    endgenerate

endmodule
