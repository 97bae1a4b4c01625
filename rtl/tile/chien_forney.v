// Chien search and Forney error values, 8 positions a clock from position 543
// down to 0, so that group k lines up with beat k. Lambda and omega are loaded
// scaled to the first group and stepped by a constant each clock. The next stages
// evaluate Lambda, its odd part, the odd part's conjugate (its 32nd power) and
// omega * z^30 in 8 lanes, then take the inverse of the odd part in two factors,
// and the error value is the product of all where Lambda(z) = 0. Whether the
// codeword is corrected at all is decided ahead of it by the root search.

module chien_forney (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         load,
    input  wire [159:0] lambda,
    input  wire [149:0] omega,
    output wire         error_valid,
    output wire         error_first,
    output wire         error_last,
    output wire [79:0]  error_value
);

    genvar j;
    genvar m;

    // Position groups
    reg       search_valid;
    reg [6:0] group;

    always @(posedge clk) begin
        if (!rst_n) begin
            search_valid <= 1'b0;
            group <= 7'd0;
        end
        else if (load) begin
            search_valid <= 1'b1;
            group <= 7'd0;
        end
        else if (search_valid) begin
            group <= group + 7'd1;
            if (group == 7'd67)
                search_valid <= 1'b0;
        end
    end

    wire search_first = search_valid && group == 7'd0;
    wire search_last = search_valid && group == 7'd67;

    // Term registers, loaded for position 543 and stepped by 8 positions
    wire [159:0] lambda_term;
    wire [149:0] omega_term;

    generate
        for (j = 0; j < 16; j = j + 1) begin : lambda_register
            reg  [9:0] value;
            wire [9:0] loaded;
            wire [9:0] stepped;

            gf_const_mul #(.POWER(-543 * j)) load_mul (
                .value   (lambda[10 * j +: 10]),
                .product (loaded)
            );

            gf_const_mul #(.POWER(8 * j)) step_mul (
                .value   (value),
                .product (stepped)
            );

            always @(posedge clk) begin
                if (load)
                    value <= loaded;
                else if (search_valid)
                    value <= stepped;
            end

            assign lambda_term[10 * j +: 10] = value;
        end

        for (j = 0; j < 15; j = j + 1) begin : omega_register
            reg  [9:0] value;
            wire [9:0] loaded;
            wire [9:0] stepped;

            gf_const_mul #(.POWER(-543 * (j + 30))) load_mul (
                .value   (omega[10 * j +: 10]),
                .product (loaded)
            );

            gf_const_mul #(.POWER(8 * (j + 30))) step_mul (
                .value   (value),
                .product (stepped)
            );

            always @(posedge clk) begin
                if (load)
                    value <= loaded;
                else if (search_valid)
                    value <= stepped;
            end

            assign omega_term[10 * j +: 10] = value;
        end
    endgenerate

    // Evaluation stage control
    reg evaluate_valid;
    reg evaluate_first;
    reg evaluate_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            evaluate_valid <= 1'b0;
            evaluate_first <= 1'b0;
            evaluate_last <= 1'b0;
        end
        else begin
            evaluate_valid <= search_valid;
            evaluate_first <= search_first;
            evaluate_last <= search_last;
        end
    end

    // Inverse stage control
    reg        inverse_valid;
    reg        inverse_first;
    reg        inverse_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            inverse_valid <= 1'b0;
            inverse_first <= 1'b0;
            inverse_last <= 1'b0;
        end
        else begin
            inverse_valid <= evaluate_valid;
            inverse_first <= evaluate_first;
            inverse_last <= evaluate_last;
        end
    end

    assign error_valid = inverse_valid;
    assign error_first = inverse_first;
    assign error_last = inverse_last;

    // Lanes, lane m at position 543 - 8 k - m
    generate
        for (m = 0; m < 8; m = m + 1) begin : lane
            wire [159:0] lambda_product;
            wire [149:0] omega_product;
            wire [79:0]  conjugate_product;
            reg  [9:0]   even_sum;
            reg  [9:0]   odd_sum;
            reg  [9:0]   conjugate_sum;
            reg  [9:0]   lower_sum;
            reg  [9:0]   upper_sum;

            // Evaluation at z = alpha^-(543 - 8 k - m)
            for (j = 0; j < 16; j = j + 1) begin : lambda_power
                gf_const_mul #(.POWER(m * j)) lane_mul (
                    .value   (lambda_term[10 * j +: 10]),
                    .product (lambda_product[10 * j +: 10])
                );
            end

            // (Lambda_odd)^32 for the inverse, linear in the terms as well
            for (j = 1; j < 16; j = j + 2) begin : conjugate_power
                gf_const_mul #(.POWER(32 * m * j), .SQUARINGS(5)) lane_mul (
                    .value   (lambda_term[10 * j +: 10]),
                    .product (conjugate_product[10 * (j / 2) +: 10])
                );
            end

            for (j = 0; j < 15; j = j + 1) begin : omega_power
                gf_const_mul #(.POWER(m * (j + 30))) lane_mul (
                    .value   (omega_term[10 * j +: 10]),
                    .product (omega_product[10 * j +: 10])
                );
            end

            integer n;

            // Omega is kept as two partial sums of up to 8 terms, as Lambda is
            always @* begin
                even_sum = 10'd0;
                odd_sum = 10'd0;
                conjugate_sum = 10'd0;
                lower_sum = 10'd0;
                upper_sum = 10'd0;
                for (n = 0; n < 16; n = n + 2) begin
                    even_sum = even_sum ^ lambda_product[10 * n +: 10];
                    odd_sum = odd_sum ^ lambda_product[10 * n + 10 +: 10];
                    conjugate_sum = conjugate_sum ^ conjugate_product[10 * (n / 2) +: 10];
                end
                for (n = 0; n < 8; n = n + 1)
                    lower_sum = lower_sum ^ omega_product[10 * n +: 10];
                for (n = 8; n < 15; n = n + 1)
                    upper_sum = upper_sum ^ omega_product[10 * n +: 10];
            end

            reg [9:0] lambda_even;
            reg [9:0] lambda_odd;
            reg [9:0] odd_conjugate;
            reg [9:0] omega_lower;
            reg [9:0] omega_upper;

            always @(posedge clk) begin
                lambda_even <= even_sum;
                lambda_odd <= odd_sum;
                odd_conjugate <= conjugate_sum;
                omega_lower <= lower_sum;
                omega_upper <= upper_sum;
            end

            // Inverse of the odd part in two factors, the conjugate taken into omega
            wire [9:0] norm_inverse;
            wire [9:0] omega_conjugate;

            gf_inverse inverse (
                .value        (lambda_odd),
                .conjugate    (odd_conjugate),
                .norm_inverse (norm_inverse)
            );

            gf_mul numerator_product (
                .multiplicand (omega_lower ^ omega_upper),
                .multiplier   (odd_conjugate),
                .product      (omega_conjugate)
            );

            reg [9:0] numerator;
            reg [9:0] denominator_inverse;

            always @(posedge clk) begin
                numerator <= omega_conjugate;
                denominator_inverse <= norm_inverse;
            end

            reg root_flag;

            always @(posedge clk) begin
                if (!rst_n)
                    root_flag <= 1'b0;
                else
                    root_flag <= evaluate_valid && lambda_even == lambda_odd;
            end

            // Error value
            wire [9:0] product;

            gf_mul error_product (
                .multiplicand (numerator),
                .multiplier   (denominator_inverse),
                .product      (product)
            );

            assign error_value[79 - 10 * m -: 10] = root_flag ? product : 10'd0;
        end
    endgenerate

endmodule
