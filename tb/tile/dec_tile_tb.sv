// Testbench of the decoder tile, checked against the reference model's vectors
`timescale 1ns/1ps

module dec_tile_tb;

  localparam int BEATS = 68;
  localparam int MAX_WORDS = 1024;
  localparam longint FIRST_OUT = 39;
  localparam longint STATUS_OUT = FIRST_OUT + longint'(BEATS);
  localparam int RESET_MIN = 8;
  localparam int GATE_MARGIN = 4;
  localparam int REPORT_LIMIT = 12;

  // vectors
  logic [79:0] rx_beats [0:MAX_WORDS*BEATS-1];
  logic [79:0] out_beats [0:MAX_WORDS*BEATS-1];
  logic [79:0] status_words [0:MAX_WORDS-1];
  int words = 0;
  int flagged_words [$];
  int correctable_words [$];

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clock_enable = 1'b1;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [79:0] in_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic out_valid;
  logic out_first;
  logic [79:0] out_error;
  logic status_valid;
  logic [3:0] status_count;
  logic status_early;
  logic status_uncorrectable;
  logic [3:0] scan_out;

  dec_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .clock_enable(clock_enable),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_error(out_error),
    .status_valid(status_valid),
    .status_count(status_count),
    .status_early(status_early),
    .status_uncorrectable(status_uncorrectable),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 0.711;
  int high_ps = 355;
  int low_ps = 356;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // random numbers
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [79:0] random_beat();
    logic [95:0] bits;
    bits[31:0] = random_word();
    bits[63:32] = random_word();
    bits[95:64] = random_word();
    return bits[79:0];
  endfunction

  // results
  int errors = 0;
  int checked = 0;
  int checked_beats = 0;
  int early_seen = 0;
  int late_seen = 0;
  int flagged_seen = 0;
  int latency_measured = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int failed_words [$];
  longint cycle = 0;
  longint cycle_limit = 200000;
  bit checking = 1'b0;

  task automatic report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic void mark_failed(int index);
    foreach (failed_words[i])
      if (failed_words[i] == index)
        return;
    failed_words.push_back(index);
  endfunction

  // codewords owed by the tile
  typedef struct {
    int index;
    longint last_beat;
    longint first_out;
    int error_symbols;
    int first_error_beat;
  } pending_t;

  pending_t pending [$];
  bit status_known = 1'b0;
  logic [5:0] status_last = '0;

  // what the bench drives, beat by beat
  int drive_index = -1;
  int drive_beat = -1;

  // tile input rule
  int accept_beats = 0;
  int accept_index = -1;
  bit accept_ordered = 1'b0;

  // The tile registers its reset, so a reset acts one cycle after rst_n changes.
  logic reset_previous_n = 1'b0;

  task automatic accept_inputs();
    logic reset_n;
    reset_n = reset_previous_n;
    reset_previous_n = rst_n;
    if (!reset_n) begin
      accept_beats = 0;
      pending.delete();
      status_known = 1'b0;
      return;
    end
    if (!clock_enable && !test_mode)
      return;

    if (in_valid && in_first) begin
      accept_beats = 1;
      accept_index = drive_index;
      accept_ordered = drive_index >= 0 && drive_beat == 0;
    end else if (in_valid && accept_beats > 0) begin
      accept_ordered &= drive_index == accept_index && drive_beat == accept_beats;
      accept_beats++;
    end else begin
      accept_beats = 0;
    end

    if (accept_beats == BEATS) begin
      if (accept_ordered)
        pending.push_back('{index: accept_index, last_beat: cycle, first_out: -1, error_symbols: 0,
                            first_error_beat: -1});
      else
        report("bench drove a complete codeword out of order");
      accept_beats = 0;
    end
  endtask

  // output checks for the current cycle
  task automatic check_outputs();
    int active;
    int k;
    int index;
    logic [79:0] expected;
    logic [79:0] status_expected;
    logic [5:0] status_now;
    int latency;
    int owed;

    if (!checking)
      return;

    active = -1;
    foreach (pending[i])
      if (cycle >= pending[i].last_beat + FIRST_OUT && cycle < pending[i].last_beat + FIRST_OUT + longint'(BEATS))
        active = i;

    if (active >= 0) begin
      index = pending[active].index;
      k = int'(cycle - pending[active].last_beat - FIRST_OUT);
      expected = rx_beats[index*BEATS + k] ^ out_beats[index*BEATS + k];
      if (out_valid !== 1'b1) begin
        report($sformatf("codeword %0d beat %0d: out_valid %b, expected 1", index, k, out_valid));
        mark_failed(index);
      end
      if (out_first !== (k == 0)) begin
        report($sformatf("codeword %0d beat %0d: out_first %b", index, k, out_first));
        mark_failed(index);
      end
      if (out_error !== expected) begin
        report($sformatf("codeword %0d beat %0d: out_error %h, expected %h", index, k, out_error, expected));
        mark_failed(index);
      end
      for (int m = 0; m < 8; m++)
        if (out_error[10*m +: 10] !== 10'd0)
          pending[active].error_symbols++;
      if (out_error !== '0 && pending[active].first_error_beat < 0)
        pending[active].first_error_beat = k;
      checked_beats++;
    end else if (out_valid !== 1'b0 || out_first !== 1'b0 || out_error !== '0) begin
      report($sformatf("output while no codeword is due: valid %b first %b error %h", out_valid, out_first,
                       out_error));
    end

    // latency of every codeword, from its last beat in to the out_first that belongs to it
    if (out_valid === 1'b1 && out_first === 1'b1) begin
      owed = -1;
      foreach (pending[i])
        if (owed < 0 && pending[i].first_out < 0)
          owed = i;
      if (owed < 0) begin
        report("out_first while no codeword waits for its first error beat");
      end else begin
        pending[owed].first_out = cycle;
        latency = int'(cycle - pending[owed].last_beat);
        latency_measured++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != int'(FIRST_OUT)) begin
          report($sformatf("codeword %0d: latency %0d cycles, expected %0d", pending[owed].index, latency,
                           FIRST_OUT));
          mark_failed(pending[owed].index);
        end
      end
    end

    // status
    status_now = {status_uncorrectable, status_early, status_count};
    if (pending.size() > 0 && cycle == pending[0].last_beat + STATUS_OUT) begin
      index = pending[0].index;
      status_expected = status_words[index];
      if (status_valid !== 1'b1) begin
        report($sformatf("codeword %0d: status_valid %b, expected 1", index, status_valid));
        mark_failed(index);
      end
      if (status_now !== {status_expected[11:10], status_expected[3:0]}) begin
        report($sformatf("codeword %0d: status uncorrectable %b early %b count %0d, expected %b %b %0d", index,
                         status_uncorrectable, status_early, status_count, status_expected[11],
                         status_expected[10], status_expected[9:0]));
        mark_failed(index);
      end
      if (pending[0].first_out < 0) begin
        report($sformatf("codeword %0d: no out_first, so no latency measured", index));
        mark_failed(index);
      end

      // A flagged codeword leaves as received, so none of its error beats may be nonzero.
      if (status_uncorrectable === 1'b1 || status_expected[11]) begin
        flagged_seen++;
        if (pending[0].first_error_beat >= 0) begin
          report($sformatf("codeword %0d flagged uncorrectable (tile %b, model %b) but error beat %0d is nonzero",
                           index, status_uncorrectable, status_expected[11], pending[0].first_error_beat));
          mark_failed(index);
        end
      end

      // status meaning: symbols corrected, 0 when flagged
      if (status_uncorrectable === 1'b1 && status_count !== 4'd0) begin
        report($sformatf("codeword %0d: flagged with status_count %0d", index, status_count));
        mark_failed(index);
      end
      if (status_early === 1'b1 && status_uncorrectable !== 1'b1) begin
        report($sformatf("codeword %0d: status_early without status_uncorrectable", index));
        mark_failed(index);
      end
      if (status_uncorrectable === 1'b0 && int'(status_count) != pending[0].error_symbols) begin
        report($sformatf("codeword %0d: status_count %0d, but %0d symbols corrected", index, status_count,
                         pending[0].error_symbols));
        mark_failed(index);
      end

      early_seen += status_expected[10];
      late_seen += int'(status_expected[11] && !status_expected[10]);
      status_known = 1'b1;
      status_last = status_now;
      checked++;
      pending.pop_front();
    end else begin
      if (status_valid !== 1'b0)
        report("status_valid while no status is due");
      if (status_known && status_now !== status_last)
        report($sformatf("status fields changed between pulses: %b, held %b", status_now, status_last));
    end
  endtask

  // take this cycle's inputs, then check the next cycle's outputs
  task automatic tick();
    accept_inputs();
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  // stimulus
  task automatic idle(int count);
    repeat (count) begin
      in_valid = 1'b0;
      in_first = 1'(random_word());
      in_data = random_beat();
      scan_in = 4'(random_word());
      drive_index = -1;
      drive_beat = -1;
      tick();
    end
  endtask

  task automatic send_beat(int index, int k, bit first);
    in_valid = 1'b1;
    in_first = first;
    in_data = rx_beats[index*BEATS + k];
    scan_in = 4'(random_word());
    drive_index = index;
    drive_beat = k;
    tick();
  endtask

  task automatic send_partial(int index, int count);
    for (int k = 0; k < count; k++)
      send_beat(index, k, k == 0);
  endtask

  task automatic send_codeword(int index);
    send_partial(index, BEATS);
  endtask

  // beats of a codeword from beat k on, with no in_first
  task automatic send_tail(int index, int k, int count);
    for (int i = 0; i < count; i++) begin
      in_valid = 1'b1;
      in_first = 1'b0;
      in_data = rx_beats[index*BEATS + (k + i) % BEATS];
      scan_in = 4'(random_word());
      drive_index = index;
      drive_beat = (k + i) % BEATS;
      tick();
    end
  endtask

  task automatic drain();
    while (pending.size() > 0)
      idle(1);
    idle(8);
  endtask

  task automatic hold_reset(int count);
    rst_n = 1'b0;
    idle(count);
    rst_n = 1'b1;
  endtask

  function automatic int random_word_index();
    return random_range(0, words - 1);
  endfunction

  // runs
  task automatic run_stream();
    for (int i = 0; i < words; i++)
      send_codeword(i);
  endtask

  task automatic run_gaps();
    for (int n = 0; n < 160; n++) begin
      send_codeword(random_word_index());
      case (random_range(0, 9))
        0, 1, 2: ;
        3, 4, 5, 6: idle(random_range(1, 8));
        7, 8: idle(random_range(9, 70));
        default: idle(random_range(71, 180));
      endcase
    end
  endtask

  task automatic run_abandon();
    int index;
    int count;
    for (int n = 0; n < 140; n++) begin
      index = random_word_index();
      count = random_range(1, BEATS - 1);
      case (random_range(0, 6))
        0, 1: send_codeword(index);
        2: begin
          send_partial(index, count);
          idle(random_range(1, 6));
        end
        // a gap, then the rest of the same codeword
        3: begin
          send_partial(index, count);
          idle(random_range(1, 3));
          send_tail(index, count, BEATS - count);
          idle(random_range(0, 1));
        end
        4: begin
          send_partial(index, BEATS - 1);
          idle(1);
        end
        5: send_partial(index, count);
        default: begin
          send_partial(index, BEATS - 1 - count % 3);
          send_codeword(random_word_index());
        end
      endcase
    end
  endtask

  task automatic run_orphans();
    int index;
    for (int n = 0; n < 60; n++) begin
      send_codeword(random_word_index());
      index = random_word_index();
      case (random_range(0, 5))
        0: ;
        1: send_tail(index, 0, random_range(2 * BEATS, 3 * BEATS + 12));
        default: send_tail(index, 0, random_range(1, BEATS + 12));
      endcase
      if (random_range(0, 3) == 0)
        idle(random_range(1, 4));
    end
  endtask

  task automatic run_reset();
    int index;
    int offset;
    int length;
    for (int n = 0; n < 36; n++) begin
      index = random_word_index();
      case (n % 6)
        // within the beats of a codeword, beats going on through and after the reset
        0: begin
          offset = random_range(1, BEATS - 1);
          length = random_range(RESET_MIN, 30);
          send_partial(index, offset);
          rst_n = 1'b0;
          send_tail(index, offset, length);
          rst_n = 1'b1;
          send_tail(index, offset + length, BEATS + 2 - (offset + length) % BEATS);
        end
        // after the last beat, while decoding or sending
        1, 2: begin
          send_codeword(index);
          if (random_range(0, 1) == 1)
            send_codeword(random_word_index());
          offset = random_range(0, int'(STATUS_OUT) + 2);
          idle(offset);
          hold_reset(random_range(RESET_MIN, 40));
        end
        // minimum reset while idle
        3: begin
          send_codeword(index);
          idle(random_range(30, 90));
          hold_reset(RESET_MIN);
        end
        // clock stopped in mid-decode, then reset through the open gate
        4: begin
          drain();
          send_codeword(index);
          idle(random_range(0, 20));
          clock_enable = 1'b0;
          idle(random_range(1, 10));
          rst_n = 1'b0;
          idle(random_range(RESET_MIN, 20));
          clock_enable = 1'b1;
          idle(RESET_MIN);
          rst_n = 1'b1;
        end
        // disable and enable sequence of the lane
        default: begin
          send_codeword(index);
          drain();
          rst_n = 1'b0;
          idle(RESET_MIN);
          clock_enable = 1'b0;
          idle(random_range(1, 20));
          send_codeword(random_word_index());
          idle(random_range(0, 20));
          clock_enable = 1'b1;
          idle(RESET_MIN);
          rst_n = 1'b1;
        end
      endcase
      send_codeword(random_word_index());
      if (random_range(0, 1) == 1)
        idle(random_range(1, 30));
    end
  endtask

  // The gate may take its enable through a register, so in_valid stays low for a few cycles around every
  // change of clock_enable.
  task automatic run_clock();
    int index;
    for (int n = 0; n < 24; n++) begin
      repeat (random_range(1, 3))
        send_codeword(random_word_index());
      drain();
      idle(GATE_MARGIN);
      clock_enable = 1'b0;
      idle(GATE_MARGIN);
      if (n % 2 == 1) begin
        send_codeword(random_word_index());
        index = random_word_index();
        send_tail(index, 0, random_range(0, 8));
      end
      idle(random_range(1, 120));
      clock_enable = 1'b1;
      idle(GATE_MARGIN);
    end
  endtask

  // Flagged and correctable codewords back to back in random order, so that a flag that reached the
  // neighbouring codeword would show in its error beats.
  task automatic run_alternate();
    if (flagged_words.size() == 0 || correctable_words.size() == 0) begin
      report("the vectors lack flagged or correctable codewords");
      return;
    end
    for (int n = 0; n < 240; n++) begin
      if (random_range(0, 1) == 1)
        send_codeword(flagged_words[random_range(0, flagged_words.size() - 1)]);
      else
        send_codeword(correctable_words[random_range(0, correctable_words.size() - 1)]);
      if (random_range(0, 7) == 0)
        idle(random_range(1, 40));
    end
  endtask

  task automatic run_test_mode();
    idle(GATE_MARGIN);
    test_mode = 1'b1;
    clock_enable = 1'b0;
    idle(GATE_MARGIN);
    for (int n = 0; n < 40; n++) begin
      send_codeword(random_word_index());
      if (random_range(0, 1) == 1)
        idle(random_range(1, 10));
    end
  endtask

  // load vectors
  task automatic load_vectors();
    for (int i = 0; i < MAX_WORDS; i++)
      status_words[i] = '1;
    $readmemh("tests/cases/tile_rx.hex", rx_beats);
    $readmemh("tests/cases/tile_out.hex", out_beats);
    $readmemh("tests/cases/tile_status.hex", status_words);
    while (words < MAX_WORDS && status_words[words][79:12] == '0)
      words++;
    for (int i = 0; i < words; i++) begin
      if (status_words[i][9:4] != '0) begin
        $display("BENCH FAIL tile_status.hex line %0d: count %0d does not fit status_count", i,
                 status_words[i][9:0]);
        $finish;
      end
      if (status_words[i][11])
        flagged_words.push_back(i);
      else
        correctable_words.push_back(i);
    end
    if (words == 0 || $isunknown(rx_beats[words*BEATS - 1]) || $isunknown(out_beats[words*BEATS - 1]))
      begin
        $display("BENCH FAIL vectors in tests/cases could not be read");
        $finish;
      end
  endtask

  // watchdog
  always @(posedge clk)
    if (cycle > cycle_limit) begin
      $display("ERROR watchdog: run still going after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end

  string test = "stream";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= seed * 32'h9e3779b9;
    void'(random_word());
    load_vectors();

    // Outputs are judged only after the first reset edges, because the tile may start in any state.
    rst_n = 1'b0;
    clock_enable = 1'b1;
    @(negedge clk);
    idle(3);
    checking = 1'b1;
    idle(30);
    rst_n = 1'b1;
    idle(random_range(0, 5));

    case (test)
      "stream": run_stream();
      "gaps": run_gaps();
      "abandon": run_abandon();
      "orphans": run_orphans();
      "reset": run_reset();
      "clock": run_clock();
      "test_mode": run_test_mode();
      "alternate": run_alternate();
      default: report($sformatf("unknown test %s", test));
    endcase
    drain();

    $display("test %s seed %0d: %0d codewords and %0d error beats checked (%0d early, %0d late flagged)", test,
             seed, checked, checked_beats, early_seen, late_seen);
    $display("flagged codewords checked for all-zero error beats: %0d", flagged_seen);
    if (latency_max >= 0)
      $display("latency from the last beat in to error beat 0 on %0d codewords: %0d to %0d cycles%s", latency_measured,
               latency_min, latency_max, latency_min == latency_max ? ", constant" : "");
    if (failed_words.size() > 0)
      $display("codewords with a mismatch: %0d, first %0d", failed_words.size(), failed_words[0]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
