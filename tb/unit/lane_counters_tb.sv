// Unit testbench of one lane's error counters: saturation, snapshot and reset against a reference model
`timescale 1ns/1ps

module lane_counters_tb;

  localparam int COUNTERS = 5;
  localparam int INDICES = 8;
  localparam int SYMBOLS = 2;
  localparam logic [31:0] LIMIT = 32'hFFFF_FFFF;
  localparam int MAX_SYMBOLS = 15;
  localparam int RESET_CYCLES = 28;
  localparam int RANDOM_CYCLES = 4000;
  localparam int REPORT_LIMIT = 20;
  localparam string NAMES [COUNTERS] = '{"CORRECTED_CODEWORDS", "UNCORRECTABLE", "CORRECTED_SYMBOLS",
                                         "LOCK_LOSSES", "MARKERS"};

  // The module registers its events and its reset once before use. An event presented in one cycle
  // is added at the next edge, and rst_n acts one edge late, both falling and rising.
  localparam int EVENT_LATENCY = 1;
  localparam int RESET_LATENCY = 1;
  localparam int FLUSH = EVENT_LATENCY + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [COUNTERS-1:0][3:0] amount = '0;
  logic snapshot = 1'b0;
  logic [2:0] snapshot_index = '0;
  wire [31:0] snapshot_data;

  always #1 clk = ~clk;

  lane_counters dut (
      .clk                      (clk),
      .rst_n                    (rst_n),
      .count_corrected_codeword (amount[0][0]),
      .count_uncorrectable      (amount[1][0]),
      .count_symbols            (amount[SYMBOLS]),
      .count_marker             (amount[4][0]),
      .lock_lost                (amount[3][0]),
      .snapshot                 (snapshot),
      .snapshot_index           (snapshot_index),
      .snapshot_data            (snapshot_data)
  );

  // reference model
  logic [31:0] model_count [COUNTERS];
  logic [3:0] model_pending [EVENT_LATENCY][COUNTERS];
  logic [31:0] model_snapshot;
  logic model_reset_n [RESET_LATENCY];
  bit model_known = 0;
  int cycle = 0;

  function automatic logic [31:0] saturate(logic [31:0] base, logic [3:0] increment);
    longint total;
    total = longint'(base) + longint'(increment);
    return (total > longint'(LIMIT)) ? LIMIT : total[31:0];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (model_reset_n[RESET_LATENCY-1] !== 1'b1) begin
      for (int n = 0; n < COUNTERS; n++) begin
        model_count[n] = '0;
        for (int stage = 0; stage < EVENT_LATENCY; stage++)
          model_pending[stage][n] = '0;
      end
      model_snapshot = '0;
      model_known = model_reset_n[RESET_LATENCY-1] === 1'b0;
    end else begin
      if (snapshot)
        model_snapshot = (snapshot_index < COUNTERS) ? model_count[snapshot_index] : '0;
      for (int n = 0; n < COUNTERS; n++) begin
        model_count[n] = saturate((snapshot && snapshot_index == n) ? 32'd0 : model_count[n],
                                  model_pending[EVENT_LATENCY-1][n]);
        for (int stage = EVENT_LATENCY - 1; stage > 0; stage--)
          model_pending[stage][n] = model_pending[stage-1][n];
        model_pending[0][n] = amount[n];
      end
    end
    for (int stage = RESET_LATENCY - 1; stage > 0; stage--)
      model_reset_n[stage] = model_reset_n[stage-1];
    model_reset_n[0] = rst_n;
  end

  // Single event runs from limit - 2, and runs of symbol increments of 15 as distance below the limit
  // and count
  int after_counts [6] = '{0, 1, 2, 3, 4, 40};
  int symbol_runs [9][2] = '{'{30, 2}, '{31, 2}, '{29, 2}, '{30, 4}, '{45, 3}, '{40, 3}, '{0, 10}, '{14, 1},
                             '{16, 1}};

  // results
  int misses = 0;
  int reads = 0;
  int checked = 0;
  string scenario = "start";

  function automatic void miss(string text);
    misses++;
    if (misses <= REPORT_LIMIT)
      $display("MISS cycle %0d, %s: %s", cycle, scenario, text);
  endfunction

  // Every cycle, snapshot_data against the model
  always @(negedge clk) begin
    if (model_known) begin
      checked++;
      if (snapshot_data !== model_snapshot)
        miss($sformatf("snapshot_data %h, model %h", snapshot_data, model_snapshot));
    end
  end

  // stimulus steps, all from a falling edge
  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      @(negedge clk);
    end
  endtask

  task automatic quiet();
    amount = '0;
    snapshot = 1'b0;
  endtask

  task automatic preload(int n, logic [31:0] value);
    dut.count_q[n] = value;
    model_count[n] = value;
  endtask

  // One snapshot cycle with the amounts now set, then snapshot_data against the expected value
  task automatic read(int index, logic [31:0] expected, string what);
    snapshot = 1'b1;
    snapshot_index = index[2:0];
    tick();
    snapshot = 1'b0;
    reads++;
    if (snapshot_data !== expected)
      miss($sformatf("%s: index %0d read %h, expected %h", what, index, snapshot_data, expected));
  endtask

  task automatic reset(int cycles);
    rst_n = 1'b0;
    tick(cycles);
    rst_n = 1'b1;
    tick(RESET_LATENCY);
  endtask

  function automatic logic [3:0] largest(int n);
    return (n == SYMBOLS) ? 4'(MAX_SYMBOLS) : 4'd1;
  endfunction

  function automatic logic [31:0] expected_sum(logic [31:0] base, longint added);
    return (longint'(base) + added > longint'(LIMIT)) ? LIMIT : 32'(longint'(base) + added);
  endfunction

  initial begin
    logic [31:0] base;
    logic [31:0] value;

    // Power-up reset
    scenario = "power-up reset";
    quiet();
    tick();
    reset(RESET_CYCLES);
    if (!model_known)
      miss("the model saw no reset");
    for (int n = 0; n < COUNTERS; n++)
      read(n, '0, "after reset");

    // Single events up to and past the limit
    for (int n = 0; n < COUNTERS; n++) begin
      foreach (after_counts[k]) begin
        scenario = $sformatf("%s, %0d single events from limit - 2", NAMES[n], after_counts[k]);
        base = LIMIT - 2;
        preload(n, base);
        for (int event_count = 0; event_count < after_counts[k]; event_count++) begin
          amount[n] = 4'd1;
          tick();
          amount[n] = '0;
          if (event_count % 3 == 1)
            tick();
        end
        tick(FLUSH);
        read(n, expected_sum(base, after_counts[k]), "count");
      end
    end

    // Symbol increments of 0 to 15 from 0 to 16 below the limit
    for (int distance = 0; distance <= MAX_SYMBOLS + 1; distance++) begin
      for (int increment = 0; increment <= MAX_SYMBOLS; increment++) begin
        scenario = $sformatf("CORRECTED_SYMBOLS, %0d from limit - %0d", increment, distance);
        base = LIMIT - distance;
        preload(SYMBOLS, base);
        amount[SYMBOLS] = 4'(increment);
        tick();
        amount[SYMBOLS] = '0;
        tick(FLUSH);
        read(SYMBOLS, expected_sum(base, increment), "count");
      end
    end

    // Symbol increments in a row, ending on the limit, past it and beyond
    foreach (symbol_runs[k]) begin
      scenario = $sformatf("CORRECTED_SYMBOLS, %0d increments of 15 from limit - %0d", symbol_runs[k][1],
                           symbol_runs[k][0]);
      base = LIMIT - symbol_runs[k][0];
      preload(SYMBOLS, base);
      amount[SYMBOLS] = 4'(MAX_SYMBOLS);
      tick(symbol_runs[k][1]);
      amount[SYMBOLS] = '0;
      tick(FLUSH);
      read(SYMBOLS, expected_sum(base, MAX_SYMBOLS * symbol_runs[k][1]), "count");
    end

    // Snapshot of a saturated counter with an increment landing in the snapshot cycle
    for (int n = 0; n < COUNTERS; n++) begin
      for (int increment = 0; increment <= largest(n); increment++) begin
        scenario = $sformatf("%s, saturated, snapshot meets an increment of %0d", NAMES[n], increment);
        preload(n, LIMIT);
        amount[n] = 4'(increment);
        tick(EVENT_LATENCY);
        amount[n] = '0;
        read(n, LIMIT, "saturated value");
        tick(FLUSH);
        read(n, 32'(increment), "restart from the snapshot cycle's increment");
      end
    end

    // Events in every cycle around the snapshot of a saturated counter
    for (int n = 0; n < COUNTERS; n++) begin
      scenario = $sformatf("%s, saturated, snapshot amid events", NAMES[n]);
      preload(n, LIMIT);
      amount[n] = largest(n);
      tick(3);
      read(n, LIMIT, "saturated value");
      tick(2);
      amount[n] = '0;
      tick(FLUSH);
      read(n, largest(n) * (EVENT_LATENCY + 3), "events from the snapshot cycle on");
    end

    // Snapshots of every other index leave a saturated counter saturated
    for (int n = 0; n < COUNTERS; n++) begin
      for (int index = 0; index < INDICES; index++) begin
        if (index == n)
          continue;
        scenario = $sformatf("%s, saturated, snapshot of index %0d", NAMES[n], index);
        for (int other = 0; other < COUNTERS; other++)
          preload(other, 32'h0001_0000 * other + 32'h10);
        preload(n, LIMIT - 1);
        for (int other = 0; other < COUNTERS; other++)
          amount[other] = largest(other);
        tick(EVENT_LATENCY + 1);
        value = (index < COUNTERS) ? model_count[index] : '0;
        read(index, value, "other index");
        tick(2);
        quiet();
        tick(FLUSH);
        read(n, LIMIT, "still saturated");
        if (index < COUNTERS)
          read(index, largest(index) * (EVENT_LATENCY + 3), "other index restarted");
      end
    end

    // Reset clears saturated counters and the snapshot register, with events and snapshots running
    scenario = "reset of saturated counters";
    for (int n = 0; n < COUNTERS; n++)
      preload(n, LIMIT);
    read(SYMBOLS, LIMIT, "saturated before reset");
    preload(SYMBOLS, LIMIT);
    for (int n = 0; n < COUNTERS; n++)
      amount[n] = largest(n);
    rst_n = 1'b0;
    for (int step = 0; step < RESET_CYCLES; step++) begin
      snapshot = step % 2;
      snapshot_index = 3'(step % INDICES);
      tick();
    end
    quiet();
    rst_n = 1'b1;
    tick(RESET_LATENCY);
    if (snapshot_data !== '0)
      miss($sformatf("snapshot_data %h after reset, expected 0", snapshot_data));
    tick(FLUSH);
    for (int n = 0; n < COUNTERS; n++)
      read(n, '0, "cleared by reset");

    // Random traffic near the limit, with one reset in its middle
    scenario = "random traffic";
    for (int step = 0; step < RANDOM_CYCLES; step++) begin
      if (step == RANDOM_CYCLES / 2) begin
        scenario = "random traffic, reset";
        rst_n = 1'b0;
      end
      if (step == RANDOM_CYCLES / 2 + RESET_CYCLES) begin
        scenario = "random traffic";
        rst_n = 1'b1;
      end
      if ($urandom_range(15) == 0)
        preload($urandom_range(COUNTERS - 1), LIMIT - $urandom_range(40));
      for (int n = 0; n < COUNTERS; n++)
        amount[n] = ($urandom_range(2) == 0) ? '0 : 4'($urandom_range(largest(n)));
      snapshot = $urandom_range(3) == 0;
      snapshot_index = 3'($urandom_range(INDICES - 1));
      tick();
    end
    quiet();
    tick(FLUSH);

    $display("lane counters: %0d reads, %0d cycles checked against the model, %0d misses", reads, checked,
             misses);
    if (misses == 0 && checked > 0) begin
      $display("PASS lane_counters_tb");
      $finish;
    end
    $display("FAIL lane_counters_tb");
    $fatal(1, "lane counters: %0d misses", misses);
  end

  initial begin
    #100us;
    $display("FAIL lane_counters_tb: watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

endmodule
