// Locator at COUNT neighbouring positions of a root search group, a zero flag for each. The module
// keeps its borders in synthesis, so that its XOR trees share terms only among its own positions and
// its wires stay local.

(* keep_hierarchy *)
module root_group #(
    parameter integer FIRST = 0,
    parameter integer COUNT = 8
) (
    input  wire [159:0]     term,
    output wire [COUNT-1:0] zero
);

    genvar m;
    genvar j;

    generate
        for (m = 0; m < COUNT; m = m + 1) begin : position
            wire [159:0] product;
            reg  [9:0]   sum;
            integer      n;

            for (j = 0; j < 16; j = j + 1) begin : power
                gf_const_mul #(.POWER(-(FIRST + m) * j)) position_mul (
                    .value   (term[10 * j +: 10]),
                    .product (product[10 * j +: 10])
                );
            end

            always @* begin
                sum = 10'd0;
                for (n = 0; n < 16; n = n + 1)
                    sum = sum ^ product[10 * n +: 10];
            end

            assign zero[m] = sum == 10'd0;
        end
    endgenerate

endmodule
