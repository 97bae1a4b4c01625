// Two-flop synchronizer for one bit entering the clk domain
module sync_bit (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    wire stage1_qn;

    // The second stage takes the first's inverted output, so the two kit
    // flops carry no inverter between them and the first feeds only the second.
    DFFHQNx1_ASAP7_75t_L u_stage1 (
        .CLK (clk),
        .D   (data_in),
        .QN  (stage1_qn)
    );

    DFFHQNx1_ASAP7_75t_L u_stage2 (
        .CLK (clk),
        .D   (stage1_qn),
        .QN  (data_out)
    );

endmodule
