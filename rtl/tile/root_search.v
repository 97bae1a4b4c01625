// Root count ahead of the corrector. The locator is evaluated at 109 positions a clock, from
// position 0 upward, so all 544 positions are searched in five clocks while the corrector's own
// Chien search waits. The term registers take the solver's last iteration as it is computed, so the
// first group is evaluated in the clock in which the solver's result is final, and they are then
// stepped by 109 positions a clock. The count is final one clock after the last group's flags and
// decides the codeword before its first error beat leaves the tile.

module root_search (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         finishing,
    input  wire [159:0] lambda_next,
    input  wire         load,
    input  wire [159:0] lambda,
    input  wire [4:0]   length,
    output reg          result_valid,
    output reg          result_early,
    output wire         result_late,
    output wire [3:0]   result_count
);

    localparam integer POSITIONS = 109;
    localparam [2:0] LAST_GROUP = 3'd4;

    genvar j;

    // Early flag: deg(Lambda) != L or L > 15
    wire [15:0] lambda_nonzero;

    generate
        for (j = 0; j < 16; j = j + 1) begin : degree
            assign lambda_nonzero[j] = |lambda[10 * j +: 10];
        end
    endgenerate

    wire early = (lambda_nonzero >> length) != 16'd1;

    // Group control
    reg       stepping;
    reg [2:0] group;
    reg       flags_valid;
    reg       flags_first;
    reg       flags_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            stepping <= 1'b0;
            group <= 3'd0;
            flags_valid <= 1'b0;
            flags_first <= 1'b0;
            flags_last <= 1'b0;
            result_valid <= 1'b0;
        end
        else begin
            if (load) begin
                stepping <= 1'b1;
                group <= 3'd1;
            end
            else if (stepping) begin
                group <= group + 3'd1;
                if (group == LAST_GROUP)
                    stepping <= 1'b0;
            end
            flags_valid <= load || stepping;
            flags_first <= load;
            flags_last <= stepping && group == LAST_GROUP;
            result_valid <= flags_last;
        end
    end

    reg [4:0] search_length;

    always @(posedge clk) begin
        if (load) begin
            result_early <= early;
            search_length <= length;
        end
    end

    // Term registers, raw in the first group and stepped by a group
    wire [159:0] next_term;
    reg  [159:0] term;

    generate
        for (j = 0; j < 16; j = j + 1) begin : step
            gf_const_mul #(.POWER(-POSITIONS * j)) step_mul (
                .value   (term[10 * j +: 10]),
                .product (next_term[10 * j +: 10])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (finishing)
            term <= lambda_next;
        else if (load || stepping)
            term <= next_term;
    end

    // Evaluation at z = alpha^-(109 g + m), in groups of eight positions
    localparam integer GROUP_SIZE = 8;
    localparam integer BLOCKS = (POSITIONS + GROUP_SIZE - 1) / GROUP_SIZE;

    wire [POSITIONS-1:0] zero;

    genvar b;

    generate
        for (b = 0; b < BLOCKS; b = b + 1) begin : block
            localparam integer FIRST = b * GROUP_SIZE;
            localparam integer COUNT = POSITIONS - FIRST < GROUP_SIZE ? POSITIONS - FIRST : GROUP_SIZE;

            root_group #(.FIRST(FIRST), .COUNT(COUNT)) group_zero (
                .term (term),
                .zero (zero[FIRST +: COUNT])
            );
        end
    endgenerate

    // Root flags; the last group's top position lies past position 543
    reg [POSITIONS-1:0] root_q;

    always @(posedge clk) begin
        if (stepping && group == LAST_GROUP)
            root_q <= zero & {1'b0, {POSITIONS - 1{1'b1}}};
        else
            root_q <= zero;
    end

    // Count, saturating at 16
    reg [6:0] roots_found;
    integer   r;

    always @* begin
        roots_found = 7'd0;
        for (r = 0; r < POSITIONS; r = r + 1)
            roots_found = roots_found + {6'd0, root_q[r]};
    end

    reg [4:0] count_q;
    wire [7:0] count_sum = (flags_first ? 8'd0 : {3'd0, count_q}) + {1'b0, roots_found};

    always @(posedge clk) begin
        if (flags_valid)
            count_q <= count_sum > 8'd16 ? 5'd16 : count_sum[4:0];
    end

    assign result_late = count_q != search_length;
    assign result_count = count_q[3:0];

endmodule
