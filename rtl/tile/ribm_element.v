// Processing element of the riBM solver

module ribm_element #(
    parameter integer COPIES = 1
) (
    input  wire                   clk,
    input  wire                   load,
    input  wire                   iterate,
    input  wire                   update,
    input  wire [9:0]             initial_value,
    input  wire [9:0]             gamma,
    input  wire [9:0]             delta_zero,
    input  wire [9:0]             delta_above,
    output wire [10*COPIES-1:0]   delta,
    output wire [9:0]             delta_next
);

    reg  [9:0] theta;
    wire [9:0] gamma_term;
    wire [9:0] theta_term;

    // gamma * delta_(i+1) + delta_0 * theta_i
    gf_mul gamma_product (
        .multiplicand (delta_above),
        .multiplier   (gamma),
        .product      (gamma_term)
    );

    gf_mul theta_product (
        .multiplicand (theta),
        .multiplier   (delta_zero),
        .product      (theta_term)
    );

    assign delta_next = gamma_term ^ theta_term;

    always @(posedge clk) begin
        if (load)
            theta <= initial_value;
        else if (iterate && update)
            theta <= delta_above;
    end

    // Delta and its copies
    genvar c;

    generate
        for (c = 0; c < COPIES; c = c + 1) begin : copy
            (* keep *) reg [9:0] value;

            always @(posedge clk) begin
                if (load)
                    value <= initial_value;
                else if (iterate)
                    value <= delta_next;
            end

            assign delta[10 * c +: 10] = value;
        end
    endgenerate

endmodule
