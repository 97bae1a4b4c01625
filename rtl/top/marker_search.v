// Alignment marker search of one lane.
// We look for the first 16 bits of the marker at all 80 offsets of the two-beat window and report the
// lowest offset that matches, in the same cycle. The full 80-bit compare is made on the aligner output
// at the candidate offset: the error count per 16-bit group is registered, and the sum against the
// tolerance of 4 bit errors is given in the following cycle.
module marker_search (
    input         clk,
    input  [94:0] slice_window,
    input         older_valid,
    input         newest_valid,
    output        slice_hit,
    output [6:0]  slice_offset,
    input  [79:0] aligned_beat,
    output        marker_near
);

    localparam [79:0] MARKER = 80'hC16821E29B5D3A0F7C94;
    localparam [15:0] SLICE = MARKER[79:64];
    localparam [2:0] TOLERANCE = 3'd4;

    // exact slice at every offset
    // The window is bits 158:64 of {older[78:0], newest}, the top 16 bits of every aligned beat.
    // Leaves 80 to 127 of the priority tree are never hit.
    wire [255:1] node_hit;
    wire [7*256-1:7] node_index;

    genvar s;
    generate
        for (s = 0; s < 128; s = s + 1) begin : leaf
            if (s == 0) begin : offset_zero
                assign node_hit[128 + s] = newest_valid & (slice_window[s + 15 -: 16] == SLICE);
            end else if (s < 80) begin : offset_other
                assign node_hit[128 + s] = newest_valid & older_valid & (slice_window[s + 15 -: 16] == SLICE);
            end else begin : unused_leaf
                assign node_hit[128 + s] = 1'b0;
            end
            assign node_index[7 * (128 + s) +: 7] = 7'd0;
        end
    endgenerate

    // lowest matching offset
    // Node n has children 2n (lower offsets) and 2n+1; the height sets the index bit that a right
    // choice contributes.
    genvar height;
    genvar k;
    generate
        for (height = 1; height <= 7; height = height + 1) begin : level
            for (k = 0; k < (128 >> height); k = k + 1) begin : node
                localparam integer N = (128 >> height) + k;
                wire low_hit = node_hit[2 * N];
                wire high_hit = node_hit[2 * N + 1];
                wire [6:0] low_index = node_index[7 * (2 * N) +: 7];
                wire [6:0] high_index = node_index[7 * (2 * N + 1) +: 7];
                assign node_hit[N] = low_hit | high_hit;
                assign node_index[7 * N +: 7] = low_hit ? low_index : (high_index | (7'd1 << (height - 1)));
            end
        end
    endgenerate

    assign slice_hit = node_hit[1];
    assign slice_offset = node_index[13:7];

    // full compare, errors per 16-bit group
    function [4:0] ones16;
        input [15:0] bits;
        integer i;
        begin
            ones16 = 5'd0;
            for (i = 0; i < 16; i = i + 1)
                ones16 = ones16 + {4'd0, bits[i]};
        end
    endfunction

    wire [79:0] difference = aligned_beat ^ MARKER;
    reg [4:0] group_over_q;
    reg [14:0] group_count_q;

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : group
            wire [4:0] ones = ones16(difference[16 * g +: 16]);
            wire over = ones > {2'd0, TOLERANCE};
            always @(posedge clk) begin
                group_over_q[g] <= over;
                group_count_q[3 * g +: 3] <= over ? 3'd0 : ones[2:0];
            end
        end
    endgenerate

    // total against the tolerance
    wire [5:0] error_total = {3'd0, group_count_q[2:0]} + {3'd0, group_count_q[5:3]} + {3'd0, group_count_q[8:6]} + {3'd0, group_count_q[11:9]} + {3'd0, group_count_q[14:12]};

    assign marker_near = ~|group_over_q & (error_total <= {3'd0, TOLERANCE});

endmodule
