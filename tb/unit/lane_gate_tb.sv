// Unit testbench of one lane's control with its decoder tile and both clock gates
`timescale 1ns/1ps

module lane_gate_tb;

  localparam int LANE_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 28;
  localparam int OFF_CYCLES = 1000;
  localparam int RUN_CYCLES = 100;
  localparam int DRAIN_CYCLES = 50;

  // Bounds on waits whose length the specification leaves to the design
  localparam int DRAIN_LIMIT = 16;
  localparam int START_LIMIT = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic config_valid = 1'b0;
  logic lane_enable = 1'b1;
  logic flit_idle = 1'b1;
  wire clock_on;
  wire lane_clk;
  wire lane_rst_n;

  always #1 clk = ~clk;

  lane_control u_control (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (1'b0),
      .lane_enable  (lane_enable),
      .config_valid (config_valid),
      .flit_idle    (flit_idle),
      .clock_on     (clock_on),
      .lane_clk     (lane_clk),
      .lane_rst_n   (lane_rst_n)
  );

  dec_tile u_tile (
      .clk                  (clk),
      .rst_n                (lane_rst_n),
      .clock_enable         (clock_on),
      .in_valid             (1'b0),
      .in_first             (1'b0),
      .in_data              (80'd0),
      .out_valid            (),
      .out_first            (),
      .out_error            (),
      .status_valid         (),
      .status_count         (),
      .status_early         (),
      .status_uncorrectable (),
      .scan_en              (1'b0),
      .test_mode            (1'b0),
      .scan_in              (4'd0),
      .scan_out             ()
  );

  // The tile's gated clock and reset copies
  wire tile_clk = u_tile.tile_clk;
  wire tile_reset_n = u_tile.reset_tile_n;

  // Gated clock edges
  int lane_edges = 0;
  int tile_edges = 0;

  always @(posedge lane_clk) lane_edges++;
  always @(posedge tile_clk) tile_edges++;

  // A cycle runs from one falling edge of clk to the next. Inputs change and outputs are read at the
  // falling edge, and lane_ticked and tile_ticked tell whether each gated clock rose in between.
  bit lane_ticked;
  bit tile_ticked;

  task automatic next_cycle();
    int lane_before;
    int tile_before;
    lane_before = lane_edges;
    tile_before = tile_edges;
    @(negedge clk);
    lane_ticked = lane_edges != lane_before;
    tile_ticked = tile_edges != tile_before;
  endtask

  int misses = 0;
  int off_lane_edges = -1;
  int off_tile_edges = -1;

  function automatic void miss(string step, string text);
    misses++;
    $display("MISS %s: %s", step, text);
  endfunction

  // Running lane
  task automatic expect_running(string step, int cycles);
    int stopped = 0;
    int in_reset = 0;
    repeat (cycles) begin
      next_cycle();
      if (!lane_ticked || !tile_ticked || !clock_on)
        stopped++;
      if (!lane_rst_n)
        in_reset++;
    end
    if (stopped > 0)
      miss(step, $sformatf("a clock stopped in %0d of %0d cycles", stopped, cycles));
    if (in_reset > 0)
      miss(step, $sformatf("the lane was in reset in %0d of %0d cycles", in_reset, cycles));
    if (!tile_reset_n)
      miss(step, "the tile's reset copies are still low");
  endtask

  // Core reset with the configuration receiver in reset too. The reset is synchronous, so its first
  // edge may find the gates closed, and every later edge must reach both the lane and the tile.
  task automatic core_reset(string step);
    int stopped = 0;
    int released = 0;
    rst_n = 1'b0;
    config_valid = 1'b0;
    lane_enable = 1'b1;
    next_cycle();
    repeat (CORE_RESET_CYCLES - 1) begin
      next_cycle();
      if (!lane_ticked || !tile_ticked || !clock_on)
        stopped++;
      if (lane_rst_n)
        released++;
    end
    if (stopped > 0)
      miss(step, $sformatf("a clock stopped in %0d cycles of the core reset", stopped));
    if (released > 0)
      miss(step, $sformatf("the lane was out of reset in %0d cycles of the core reset", released));
    if (tile_reset_n)
      miss(step, "the tile's reset copies are high at the end of the core reset");
    rst_n = 1'b1;
  endtask

  // A bundle from the configuration receiver
  task automatic send_bundle(logic enable);
    config_valid = 1'b1;
    lane_enable = enable;
  endtask

  // Disable with the flit port idle
  task automatic disable_lane(string step);
    int waited = 0;
    int reset_cycles = 0;
    send_bundle(1'b0);
    flit_idle = 1'b1;

    while (lane_rst_n && waited < DRAIN_LIMIT) begin
      next_cycle();
      waited++;
      if (!lane_ticked || !tile_ticked)
        miss(step, $sformatf("a clock stopped in drain cycle %0d", waited));
    end
    if (lane_rst_n) begin
      miss(step, $sformatf("no lane reset within %0d cycles of the disable", DRAIN_LIMIT));
      return;
    end

    while (!lane_rst_n && clock_on && reset_cycles <= LANE_RESET_CYCLES) begin
      next_cycle();
      reset_cycles++;
      if (!lane_ticked || !tile_ticked)
        miss(step, $sformatf("a clock stopped in lane reset cycle %0d", reset_cycles));
    end
    if (reset_cycles != LANE_RESET_CYCLES)
      miss(step, $sformatf("the lane reset ran %0d cycles with the clocks on, not %0d", reset_cycles,
                           LANE_RESET_CYCLES));
    if (clock_on)
      miss(step, $sformatf("clock_on still high after %0d cycles of lane reset", reset_cycles));
  endtask

  // Held off from the cycle in which clock_on falls. The tile's gate may pass one more edge, in the
  // first cycle, for its reset copies to take the release of the lane reset.
  task automatic hold_off(string step, int cycles, output int lane_count, output int tile_count);
    int late_tile_edges = 0;
    int clock_on_cycles = 0;
    lane_count = 0;
    tile_count = 0;
    for (int offset = 1; offset <= cycles; offset++) begin
      next_cycle();
      if (clock_on)
        clock_on_cycles++;
      if (lane_ticked)
        lane_count++;
      if (tile_ticked)
        tile_count++;
      if (tile_ticked && offset > 1)
        late_tile_edges++;
    end
    if (clock_on_cycles > 0)
      miss(step, $sformatf("clock_on high in %0d of %0d cycles off", clock_on_cycles, cycles));
    if (lane_count > 0)
      miss(step, $sformatf("lane_clk rose %0d times in %0d cycles off", lane_count, cycles));
    if (late_tile_edges > 0)
      miss(step, $sformatf("the tile's clock rose %0d times in %0d cycles off, after the first cycle",
                           late_tile_edges, cycles));
  endtask

  // Enable
  task automatic enable_lane(string step);
    int waited = 0;
    int reset_cycles = 0;
    bit tile_reset_seen = 1'b0;
    send_bundle(1'b1);

    while (!clock_on && waited < START_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (!clock_on) begin
      miss(step, $sformatf("clock_on still low %0d cycles after the enable", START_LIMIT));
      return;
    end
    if (lane_rst_n)
      miss(step, "the lane's clock came back without the lane reset");

    while (!lane_rst_n && clock_on && reset_cycles <= LANE_RESET_CYCLES) begin
      next_cycle();
      reset_cycles++;
      if (!lane_ticked || !tile_ticked)
        miss(step, $sformatf("a clock stopped in lane reset cycle %0d", reset_cycles));
      if (!tile_reset_n)
        tile_reset_seen = 1'b1;
    end
    if (reset_cycles != LANE_RESET_CYCLES)
      miss(step, $sformatf("the lane reset ran %0d cycles with the clocks on, not %0d", reset_cycles,
                           LANE_RESET_CYCLES));
    if (!tile_reset_seen)
      miss(step, "the tile's reset copies stayed high through the lane reset");
  endtask

  initial begin
    int lane_count;
    int tile_count;

    // First bundle
    core_reset("core reset");
    expect_running("search before the first bundle", RUN_CYCLES);
    send_bundle(1'b1);
    expect_running("enabled", RUN_CYCLES);

    // Disable and enable
    disable_lane("disable");
    hold_off("off", OFF_CYCLES, off_lane_edges, off_tile_edges);
    enable_lane("enable");
    expect_running("enabled again", RUN_CYCLES);

    // Core reset of a lane that is off. The register port keeps the enable bit clear, so the lane runs
    // until the bundle is resent, and then stops again.
    disable_lane("disable before the core reset");
    hold_off("off before the core reset", RUN_CYCLES, lane_count, tile_count);
    core_reset("core reset while off");
    expect_running("search after the core reset", RUN_CYCLES);
    disable_lane("disable after the core reset");
    hold_off("off after the core reset", RUN_CYCLES, lane_count, tile_count);
    enable_lane("enable after the core reset");
    expect_running("enabled after the core reset", RUN_CYCLES);

    // Disable while a flit is in progress, cancelled before the flit port goes idle
    flit_idle = 1'b0;
    send_bundle(1'b0);
    expect_running("draining", DRAIN_CYCLES);
    send_bundle(1'b1);
    expect_running("disable cancelled", DRAIN_CYCLES);
    flit_idle = 1'b1;
    expect_running("flit port idle after the cancel", RUN_CYCLES);

    $display("FIGURE off_clock_edges_in_%0d_cycles lane_clk %0d tile_clk %0d", OFF_CYCLES, off_lane_edges,
             off_tile_edges);
    if (misses == 0) begin
      $display("PASS lane_gate_tb");
      $finish;
    end
    $display("FAIL lane_gate_tb");
    $fatal(1, "lane gate: %0d misses", misses);
  end

endmodule
