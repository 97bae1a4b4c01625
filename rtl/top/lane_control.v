// Enable and disable sequencing of one lane, with the lane's clock gate.
// A lane to be disabled first waits until no flit is in progress, then is held
// in reset for eight cycles with its clock running before the clock
// stops. While the clock is stopped the lane reset is released, so that no
// gate of the lane is held open by it: the tile's gate closes one cycle after
// the lane's, once its reset copies have taken the release. An enabled lane gets
// its clock back with the reset held for eight cycles. Until the first bundle
// arrives after the core reset the lane counts as enabled, so it runs and stays
// in search.
module lane_control (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire lane_enable,
    input  wire config_valid,
    input  wire flit_idle,
    output reg  clock_on,
    output wire lane_clk,
    output reg  lane_rst_n
);

    localparam [2:0] RUN = 3'd0;
    localparam [2:0] DRAIN = 3'd1;
    localparam [2:0] STOP = 3'd2;
    localparam [2:0] OFF = 3'd3;
    localparam [2:0] START = 3'd4;

    localparam [2:0] LAST_RESET_CYCLE = 3'd7;

    reg [2:0] state;
    reg [2:0] state_next;
    reg [2:0] reset_count;

    wire wanted = lane_enable || !config_valid;
    wire reset_done = reset_count == LAST_RESET_CYCLE;

    // Sequence
    always @(*) begin
        state_next = state;
        case (state)
            RUN: begin
                if (!wanted) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (wanted) begin
                    state_next = RUN;
                end else if (flit_idle) begin
                    state_next = STOP;
                end
            end
            STOP: begin
                if (reset_done) begin
                    state_next = OFF;
                end
            end
            OFF: begin
                if (wanted) begin
                    state_next = START;
                end
            end
            START: begin
                if (reset_done) begin
                    state_next = RUN;
                end
            end
            default: begin
                state_next = START;
            end
        endcase
    end

    // The core reset leaves the clock on and the lane in reset, so the gate
    // stays open for the whole core reset and the lane's synchronous reset
    // takes effect even if the lane was stopped.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= RUN;
            reset_count <= 3'd0;
            clock_on <= 1'b1;
            lane_rst_n <= 1'b0;
        end else begin
            state <= state_next;
            if (state_next != state) begin
                reset_count <= 3'd0;
            end else if ((state == STOP) || (state == START)) begin
                reset_count <= reset_count + 3'd1;
            end
            clock_on <= state_next != OFF;
            lane_rst_n <= (state_next == RUN) || (state_next == DRAIN) || (state_next == OFF);
        end
    end

    // Clock gate
    clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_on),
        .test_enable (test_mode),
        .gated_clk   (lane_clk)
    );

endmodule
