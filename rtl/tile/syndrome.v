// Syndrome calculator. Each accepted beat advances all 30 syndromes by one
// parallel Horner step, S_j = S_j * alpha^(8 j) + sum of c_m * alpha^(j (7 - m)),
// where symbol m = 0 is the highest-degree symbol of the beat. The first beat of a
// codeword drops the old sum, by one copy of the first-beat flag per five
// syndromes. The next-state values go out as well, so that the solver can load the
// finished syndromes in the same clock edge as the last update.

module syndrome (
    input  wire         clk,
    input  wire         beat_valid,
    input  wire [5:0]   beat_first,
    input  wire [79:0]  beat,
    output wire [299:0] syndrome_next
);

    genvar j;
    genvar m;

    generate
        for (j = 0; j < 30; j = j + 1) begin : root

            reg  [9:0] sum;
            wire [9:0] shifted_sum;
            wire [9:0] feedback_term;
            wire [9:0] symbol_term [0:7];

            // Horner step, cleared after the multiply where the flag arrives late
            gf_const_mul #(.POWER(8 * j)) feedback_mul (
                .value   (sum),
                .product (shifted_sum)
            );

            assign feedback_term = beat_first[j / 5] ? 10'd0 : shifted_sum;

            for (m = 0; m < 8; m = m + 1) begin : symbol
                gf_const_mul #(.POWER(j * (7 - m))) symbol_mul (
                    .value   (beat[79 - 10 * m -: 10]),
                    .product (symbol_term[m])
                );
            end

            assign syndrome_next[10 * j +: 10] = feedback_term
                ^ symbol_term[0] ^ symbol_term[1] ^ symbol_term[2] ^ symbol_term[3]
                ^ symbol_term[4] ^ symbol_term[5] ^ symbol_term[6] ^ symbol_term[7];

            // Accumulator, guarded by the codeword tracking
            always @(posedge clk) begin
                if (beat_valid)
                    sum <= syndrome_next[10 * j +: 10];
            end

        end
    endgenerate

endmodule
