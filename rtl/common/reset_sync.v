// Two-stage synchronizer of an asynchronous active-low reset
module reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out_n
);

    wire stage1_qn;

    // The kit's scan flops have no asynchronous reset, so both edges of the
    // reset pass through the two stages and the domain resets synchronously.
    DFFHQNx1_ASAP7_75t_L u_stage1 (
        .CLK (clk),
        .D   (reset_in_n),
        .QN  (stage1_qn)
    );

    DFFHQNx1_ASAP7_75t_L u_stage2 (
        .CLK (clk),
        .D   (stage1_qn),
        .QN  (reset_out_n)
    );

endmodule
