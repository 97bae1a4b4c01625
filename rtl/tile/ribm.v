// Key-equation solver, reformulated inversionless Berlekamp-Massey with 46
// elements and one iteration a clock. The syndromes are loaded by start, then 30
// iterations run and done marks the cycle in which lambda and omega are final.
// The last iteration's locator is also given out as it is computed, in the cycle
// marked by finishing.
// Element 0's delta and gamma each drive a multiplier in every element, so both
// are kept as one register per group of four elements, and the update decision
// is made in each group from its own copy.

module ribm (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [299:0] syndrome,
    output wire [159:0] lambda,
    output wire [149:0] omega,
    output wire [4:0]   length,
    output wire [159:0] lambda_next,
    output reg          finishing,
    output reg          done
);

    localparam integer ELEMENTS = 46;
    localparam integer GROUP_SIZE = 4;
    localparam integer GROUPS = (ELEMENTS + GROUP_SIZE - 1) / GROUP_SIZE;

    // Iteration control
    reg              iterate;
    reg        [4:0] iteration;
    reg signed [5:0] k;

    always @(posedge clk) begin
        if (!rst_n) begin
            iterate <= 1'b0;
            iteration <= 5'd0;
            finishing <= 1'b0;
            done <= 1'b0;
        end
        else begin
            finishing <= iterate && iteration == 5'd28;
            done <= iterate && iteration == 5'd29;
            if (start) begin
                iterate <= 1'b1;
                iteration <= 5'd0;
            end
            else if (iterate) begin
                iteration <= iteration + 5'd1;
                if (iteration == 5'd29)
                    iterate <= 1'b0;
            end
        end
    end

    // Group copies of delta_0 and gamma
    wire [10*GROUPS-1:0] delta_zero;
    wire [10*GROUPS-1:0] gamma;
    wire [GROUPS-1:0]    update;

    genvar g;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            (* keep *) reg [9:0] gamma_copy;

            assign update[g] = (|delta_zero[10 * g +: 10]) && !k[5];

            always @(posedge clk) begin
                if (start)
                    gamma_copy <= 10'd1;
                else if (iterate && update[g])
                    gamma_copy <= delta_zero[10 * g +: 10];
            end

            assign gamma[10 * g +: 10] = gamma_copy;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            k <= 6'sd0;
        else if (start)
            k <= 6'sd0;
        else if (iterate)
            k <= update[0] ? ~k : k + 6'sd1;
    end

    // After 30 iterations k = 30 - 2 L, and k is even
    assign length = 5'd15 - k[5:1];

    // Elements
    wire [9:0] delta [0:ELEMENTS];
    wire [9:0] delta_next [0:ELEMENTS-1];

    assign delta[ELEMENTS] = 10'd0;

    genvar i;

    generate
        for (i = 0; i < ELEMENTS; i = i + 1) begin : element
            localparam integer GROUP = i / GROUP_SIZE;

            wire [9:0] initial_value;

            if (i < 30) begin : from_syndrome
                assign initial_value = syndrome[10 * i +: 10];
            end
            else if (i < ELEMENTS - 1) begin : zero
                assign initial_value = 10'd0;
            end
            else begin : one
                assign initial_value = 10'd1;
            end

            if (i == 0) begin : first
                ribm_element #(.COPIES(GROUPS)) unit (
                    .clk           (clk),
                    .load          (start),
                    .iterate       (iterate),
                    .update        (update[GROUP]),
                    .initial_value (initial_value),
                    .gamma         (gamma[10 * GROUP +: 10]),
                    .delta_zero    (delta_zero[10 * GROUP +: 10]),
                    .delta_above   (delta[i + 1]),
                    .delta         (delta_zero),
                    .delta_next    (delta_next[i])
                );

                assign delta[i] = delta_zero[9:0];
            end
            else begin : other
                ribm_element unit (
                    .clk           (clk),
                    .load          (start),
                    .iterate       (iterate),
                    .update        (update[GROUP]),
                    .initial_value (initial_value),
                    .gamma         (gamma[10 * GROUP +: 10]),
                    .delta_zero    (delta_zero[10 * GROUP +: 10]),
                    .delta_above   (delta[i + 1]),
                    .delta         (delta[i]),
                    .delta_next    (delta_next[i])
                );
            end
        end
    endgenerate

    // Results
    genvar j;

    generate
        for (j = 0; j < 16; j = j + 1) begin : lambda_out
            assign lambda[10 * j +: 10] = delta[15 + j];
            assign lambda_next[10 * j +: 10] = delta_next[15 + j];
        end

        for (j = 0; j < 15; j = j + 1) begin : omega_out
            assign omega[10 * j +: 10] = delta[j];
        end
    endgenerate

endmodule
