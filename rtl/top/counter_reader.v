// Core side of the counter read transfer. When the synchronized request
// rises we take the held lane and counter number and send a snapshot strobe
// along the lane row, one register stage per group of four lanes. Each lane's
// snapshot value is gated by its select, ORed into a registered return chain
// running back along the row, and taken a fixed number of cycles later, when
// the farthest group's value has arrived; only then is the read acknowledged.
module counter_reader #(
    parameter LANES = 12
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                register_reset_n,

    input  wire                read_request,
    input  wire [3:0]          read_lane,
    input  wire [2:0]          read_index,
    output reg                 read_acknowledge,
    output reg  [31:0]         read_data,

    output reg  [LANES-1:0]    snapshot,
    output reg  [3*LANES-1:0]  snapshot_index,
    input  wire [32*LANES-1:0] snapshot_data
);

    localparam GROUP = 4;
    localparam GROUPS = (LANES + GROUP - 1) / GROUP;

    // The value of group g reaches the first return stage 2g+3 cycles after
    // the take, so the last group's value is in place after 2*GROUPS+1.
    localparam       RETURN_LATENCY = 2 * GROUPS + 1;
    localparam [3:0] RETURN_CYCLE = RETURN_LATENCY[3:0];

    genvar g;
    genvar l;

    // Request from the register block
    wire read_request_seen;

    sync_bit u_request_sync (
        .clk      (clk),
        .data_in  (read_request),
        .data_out (read_request_seen)
    );

    reg       reading;
    reg [3:0] wait_count;

    // A request is not taken while the register port is in reset.
    wire read_take = read_request_seen && !read_acknowledge && !reading && register_reset_n;
    wire read_finish = reading && (wait_count == RETURN_CYCLE);

    // Handshake and wait
    always @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            wait_count <= 4'd0;
            read_acknowledge <= 1'b0;
        end else if (read_take) begin
            reading <= 1'b1;
            wait_count <= 4'd0;
        end else if (reading) begin
            wait_count <= wait_count + 4'd1;
            if (read_finish) begin
                reading <= 1'b0;
                read_acknowledge <= 1'b1;
            end
        end else if (!read_request_seen) begin
            read_acknowledge <= 1'b0;
        end
    end

    reg [31:0] return_data [0:GROUPS-1];

    always @(posedge clk) begin
        if (read_finish) begin
            read_data <= return_data[0];
        end
    end

    // Strobe chain along the row
    reg [GROUPS-1:0]   forward_go;
    reg [4*GROUPS-1:0] forward_lane;
    reg [3*GROUPS-1:0] forward_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            forward_go <= {GROUPS{1'b0}};
        end else begin
            forward_go <= {forward_go[GROUPS-2:0], read_take};
        end
    end

    always @(posedge clk) begin
        if (read_take) begin
            forward_lane[3:0] <= read_lane;
            forward_index[2:0] <= read_index;
        end
    end

    generate
        for (g = 1; g < GROUPS; g = g + 1) begin : forward
            always @(posedge clk) begin
                if (forward_go[g-1]) begin
                    forward_lane[4*g +: 4] <= forward_lane[4*(g-1) +: 4];
                    forward_index[3*g +: 3] <= forward_index[3*(g-1) +: 3];
                end
            end
        end
    endgenerate

    // Per-lane strobe and select
    reg [LANES-1:0] select;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            localparam [3:0] LANE_NUMBER = l;
            localparam       LANE_GROUP = l / GROUP;

            wire lane_match = forward_lane[4*LANE_GROUP +: 4] == LANE_NUMBER;

            always @(posedge clk) begin
                if (!rst_n) begin
                    snapshot[l] <= 1'b0;
                    select[l] <= 1'b0;
                end else begin
                    snapshot[l] <= forward_go[LANE_GROUP] && lane_match;
                    if (forward_go[LANE_GROUP]) begin
                        select[l] <= lane_match;
                    end
                end
            end

            always @(posedge clk) begin
                if (forward_go[LANE_GROUP]) begin
                    snapshot_index[3*l +: 3] <= forward_index[3*LANE_GROUP +: 3];
                end
            end
        end
    endgenerate

    // Return chain along the row
    reg [32*GROUPS-1:0] group_data;
    integer k;

    always @(*) begin
        group_data = {32*GROUPS{1'b0}};
        for (k = 0; k < LANES; k = k + 1) begin
            if (select[k]) begin
                group_data[32*(k/GROUP) +: 32] = group_data[32*(k/GROUP) +: 32] | snapshot_data[32*k +: 32];
            end
        end
    end

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : return_stage
            if (g == GROUPS - 1) begin : last
                always @(posedge clk) begin
                    return_data[g] <= group_data[32*g +: 32];
                end
            end else begin : inner
                always @(posedge clk) begin
                    return_data[g] <= group_data[32*g +: 32] | return_data[g+1];
                end
            end
        end
    endgenerate

endmodule
