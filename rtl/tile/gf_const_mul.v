// alpha^POWER * value^(2^SQUARINGS) as an XOR tree; POWER may be negative

module gf_const_mul #(
    parameter integer POWER = 0,
    parameter integer SQUARINGS = 0
) (
    input  wire [9:0] value,
    output reg  [9:0] product
);

    localparam integer EXPONENT = ((POWER % 1023) + 1023) % 1023;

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

    // Column i of the matrix is alpha^(POWER + i 2^SQUARINGS)
    function automatic [99:0] matrix_columns(input integer exponent, input integer step);
        integer i;
        begin
            matrix_columns = 100'd0;
            for (i = 0; i < 10; i = i + 1)
                matrix_columns[10 * i +: 10] = alpha_power((exponent + i * step) % 1023);
        end
    endfunction

    localparam [99:0] COLUMNS = matrix_columns(EXPONENT, 1 << SQUARINGS);

    integer i;

    always @* begin
        product = 10'd0;
        for (i = 0; i < 10; i = i + 1)
            product = product ^ ({10{value[i]}} & COLUMNS[10 * i +: 10]);
    end

endmodule
