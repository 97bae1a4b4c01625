// General GF(2^10) multiplier, p(x) = x^10 + x^3 + 1

module gf_mul (
    input  wire [9:0] multiplicand,
    input  wire [9:0] multiplier,
    output reg  [9:0] product
);

    integer i;
    reg [9:0] shifted;

    // Sum of multiplicand * x^i over the set bits of the multiplier
    always @* begin
        product = 10'd0;
        shifted = multiplicand;
        for (i = 0; i < 10; i = i + 1) begin
            product = product ^ ({10{multiplier[i]}} & shifted);
            shifted = {shifted[8:0], 1'b0} ^ {6'd0, shifted[9], 2'd0, shifted[9]};
        end
    end

endmodule
