// Error counters of one lane, 32 bits and saturating, read by snapshot.
// A snapshot loads the chosen counter's value into the snapshot register and leaves the counter with
// only the increment of that cycle, so no count is lost.
module lane_counters (
    input         clk,
    input         rst_n,
    input         count_corrected_codeword,
    input         count_uncorrectable,
    input  [3:0]  count_symbols,
    input         count_marker,
    input         lock_lost,
    input         snapshot,
    input  [2:0]  snapshot_index,
    output [31:0] snapshot_data
);

    // Local reset
    // The core reset comes from the middle of the die, so the counters take it from a register
    // of their own, one cycle later.
    (* keep *) reg reset_local_n;

    always @(posedge clk) begin
        reset_local_n <= rst_n;
    end

    localparam integer COUNTERS = 5;
    localparam [2:0] LAST_INDEX = 3'd4;

    reg [31:0] count_q [0:COUNTERS-1];
    reg [31:0] snapshot_q;

    // event registers
    // Lock losses come from the south band, across the tile, so every event is registered here
    // before the adders; a count then lands one cycle later.
    reg [3:0] increment [0:COUNTERS-1];

    always @(posedge clk) begin
        if (!reset_local_n) begin
            increment[0] <= 4'd0;
            increment[1] <= 4'd0;
            increment[2] <= 4'd0;
            increment[3] <= 4'd0;
            increment[4] <= 4'd0;
        end else begin
            increment[0] <= {3'd0, count_corrected_codeword};
            increment[1] <= {3'd0, count_uncorrectable};
            increment[2] <= count_symbols;
            increment[3] <= {3'd0, lock_lost};
            increment[4] <= {3'd0, count_marker};
        end
    end

    // counters
    genvar n;
    generate
        for (n = 0; n < COUNTERS; n = n + 1) begin : counter
            wire cleared = snapshot & (snapshot_index == n);
            wire [31:0] base = cleared ? 32'd0 : count_q[n];
            wire [32:0] sum = {1'b0, base} + {29'd0, increment[n]};
            always @(posedge clk) begin
                if (!reset_local_n)
                    count_q[n] <= 32'd0;
                else
                    count_q[n] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
            end
        end
    endgenerate

    // snapshot register
    always @(posedge clk) begin
        if (!reset_local_n)
            snapshot_q <= 32'd0;
        else if (snapshot)
            snapshot_q <= (snapshot_index <= LAST_INDEX) ? count_q[snapshot_index] : 32'd0;
    end

    assign snapshot_data = snapshot_q;

endmodule
