// Unit testbench of one lane's receive front: lock at AM_PERIOD 1,024 from its worst and best starts
`timescale 1ns/1ps

module lane_front_tb;

  localparam int BEATS = 68;
  localparam int PERIOD = 1024;
  localparam logic [79:0] MARKER = 80'hC168_21E2_9B5D_3A0F_7C94;
  localparam int RESET_CYCLES = 8;
  localparam int HOLD_CODEWORDS = 3;

  // The lane must be locked within this many cycles of the confirming marker's first beat at its port:
  // the port register, the aligner, the error count and the compare.
  localparam int LOCK_PIPELINE = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [79:0] rx_data = '0;
  logic rx_valid = 1'b0;
  wire beat_valid;
  wire beat_first;
  wire [79:0] beat_data;
  wire beat_marker_slot;
  wire beat_locked;
  wire locked;
  wire lock_lost;
  wire marker_good;

  always #1 clk = ~clk;

  lane_front dut (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .rx_data               (rx_data),
      .rx_valid              (rx_valid),
      .am_period             (16'(PERIOD)),
      .am_period_change      (1'b0),
      .config_valid          (1'b1),
      .verdict_valid         (1'b0),
      .verdict_good          (1'b0),
      .verdict_uncorrectable (1'b0),
      .beat_valid            (beat_valid),
      .beat_first            (beat_first),
      .beat_data             (beat_data),
      .beat_marker_slot      (beat_marker_slot),
      .beat_locked           (beat_locked),
      .locked                (locked),
      .lock_lost             (lock_lost),
      .marker_good           (marker_good)
  );

  // far end data
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [79:0] random_beat();
    return {random_word(), random_word(), random_word()};
  endfunction

  int misses = 0;
  longint worst_cycles = -1;

  function automatic void miss(string scenario, string text);
    misses++;
    $display("MISS %s: %s", scenario, text);
  endfunction

  task automatic reset_lane();
    rx_valid = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // The far end sends codewords with the marker as beat 0 of every PERIOD-th one, shifted by offset bits.
  // The link comes up at beat first_beat of a marker slot, and the lane must lock within the pipeline of
  // the first beat of marker slot confirm_slot, and not before it.
  task automatic lock_from(string scenario, int offset, int first_beat, int confirm_slot);
    logic [79:0] beat;
    logic [79:0] previous;
    logic [159:0] window;
    longint sent;
    longint confirm_cycle;
    longint lock_cycle;
    int codeword;
    int index;

    reset_lane();
    previous = random_beat();
    codeword = 0;
    index = first_beat;
    sent = 0;
    lock_cycle = -1;
    confirm_cycle = longint'(confirm_slot) * PERIOD * BEATS - first_beat;

    while (lock_cycle < 0 && sent <= confirm_cycle + LOCK_PIPELINE) begin
      beat = (index == 0 && codeword % PERIOD == 0) ? MARKER : random_beat();
      window = {previous, beat} >> offset;
      rx_data = window[79:0];
      rx_valid = 1'b1;
      previous = beat;
      index++;
      if (index == BEATS) begin
        index = 0;
        codeword++;
      end
      @(negedge clk);
      sent++;
      if (lock_lost)
        miss(scenario, $sformatf("lock_lost in cycle %0d before any lock", sent));
      if (locked)
        lock_cycle = sent;
    end

    if (lock_cycle < 0) begin
      miss(scenario, $sformatf("not locked %0d cycles after the first valid beat, the confirming marker came in cycle %0d",
                               sent, confirm_cycle));
      return;
    end
    if (lock_cycle <= confirm_cycle)
      miss(scenario, $sformatf("locked in cycle %0d, before the confirming marker in cycle %0d", lock_cycle,
                               confirm_cycle));
    $display("lane front: %s, offset %0d: locked %0d cycles after the first valid beat, confirming marker in cycle %0d",
             scenario, offset, lock_cycle, confirm_cycle);

    // no verdicts come, so the lock holds
    repeat (HOLD_CODEWORDS * BEATS) begin
      rx_data = random_beat();
      @(negedge clk);
      if (!locked || lock_lost) begin
        miss(scenario, "lock not held after it was gained");
        break;
      end
    end
    if (confirm_slot == 2 && lock_cycle > worst_cycles)
      worst_cycles = lock_cycle;
  endtask

  initial begin
    // Worst start: a marker's first beat has just passed, so the next marker is a whole period away and
    // its confirm another. The lowest offset and one where the marker spans two port beats.
    lock_from("worst start", 0, 1, 2);
    lock_from("worst start", 37, 1, 2);

    // best start: the link comes up on a marker's first beat
    lock_from("best start", 37, 0, 1);

    if (misses == 0 && worst_cycles > 0) begin
      $display("FIGURE lock_worst_cycles %0d", worst_cycles);
      $display("PASS lane_front_tb");
      $finish;
    end
    $display("FAIL lane_front_tb");
    $fatal(1, "lane front: %0d misses", misses);
  end

endmodule
