// GF(2^10) inverse in two factors, inv(value) = value^32 * inv(value^33). The
// caller brings the conjugate value^32, which is linear in value and so can be
// formed a stage earlier, and multiplies by it again in its next stage. The norm
// value^33 lies in the subfield GF(2^5), so its inverse is a 32-entry table read by
// five coordinates of the norm. inv(0) comes out as 0.

module gf_inverse (
    input  wire [9:0] value,
    input  wire [9:0] conjugate,
    output wire [9:0] norm_inverse
);

    function automatic [9:0] times_alpha(input [9:0] element);
        times_alpha = {element[8:0], 1'b0} ^ {6'd0, element[9], 2'd0, element[9]};
    endfunction

    function automatic [9:0] field_product(input [9:0] left, input [9:0] right);
        integer i;
        reg [9:0] shifted;
        begin
            field_product = 10'd0;
            shifted = left;
            for (i = 0; i < 10; i = i + 1) begin
                if (right[i])
                    field_product = field_product ^ shifted;
                shifted = times_alpha(shifted);
            end
        end
    endfunction

    function automatic [9:0] alpha_power(input integer exponent);
        integer i;
        reg [9:0] square;
        begin
            alpha_power = 10'd1;
            square = 10'h002;
            for (i = 0; i < 10; i = i + 1) begin
                if (((exponent >> i) & 1) == 1)
                    alpha_power = field_product(alpha_power, square);
                square = field_product(square, square);
            end
        end
    endfunction

    // Bits 0, 1, 2, 3 and 5 are coordinates on the subfield, whose nonzero
    // elements are alpha^(33 k) for k = 0 to 30
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic [4:0] subfield_index(input [9:0] element);
        subfield_index = {element[5], element[3:0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic [319:0] norm_inverse_table(input integer step);
        integer k;
        begin
            norm_inverse_table = 320'd0;
            for (k = 0; k < 31; k = k + 1)
                norm_inverse_table[10 * subfield_index(alpha_power(step * k)) +: 10] = alpha_power((1023 - step * k) % 1023);
        end
    endfunction

    localparam [319:0] NORM_INVERSE_TABLE = norm_inverse_table(33);

    // Norm, of which the table reads five bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] norm;
    /* verilator lint_on UNUSEDSIGNAL */

    gf_mul norm_product (
        .multiplicand (value),
        .multiplier   (conjugate),
        .product      (norm)
    );

    assign norm_inverse = NORM_INVERSE_TABLE[10 * subfield_index(norm) +: 10];

endmodule
