// Probe of the lane counters' inputs, bound into every lane_counters instance under the top bench
`timescale 1ns/1ps

// An event at the counters' inputs while their local reset is held after the core reset has ended at
// their rst_n is lost, so it is an error. Events while rst_n is still low only meet counters that are
// being cleared, as every locked lane's loss of lock at the start of a core reset does, and are counted
// apart.
module counter_probe (
  input       clk,
  input       rst_n,
  input       reset_local_n,
  input       count_corrected_codeword,
  input       count_uncorrectable,
  input [3:0] count_symbols,
  input       lock_lost,
  input       count_marker
);

  int lane = -1;
  bit judged = 1'b0;
  wire [3:0] amount [counter_watch::COUNTERS];
  wire event_seen = count_corrected_codeword | count_uncorrectable | (|count_symbols) | lock_lost | count_marker;

  assign amount[0] = {3'd0, count_corrected_codeword};
  assign amount[1] = {3'd0, count_uncorrectable};
  assign amount[2] = count_symbols;
  assign amount[3] = {3'd0, lock_lost};
  assign amount[4] = {3'd0, count_marker};

  initial begin
    string name;
    name = $sformatf("%m");
    for (int i = 0; i + 5 < name.len(); i++)
      if (name.substr(i, i + 4) == "lane[")
        lane = name.substr(i + 5, name.len() - 1).atoi();
    counter_watch::probes++;
    if (lane < 0 || lane >= counter_watch::LANES)
      counter_watch::misplaced++;
  end

  function automatic string event_text();
    return $sformatf("corrected %b, uncorrectable %b, symbols %0d, lock lost %b, marker %b", count_corrected_codeword,
                     count_uncorrectable, count_symbols, lock_lost, count_marker);
  endfunction

  // Judged from the first edge that finds both resets low, since before it the lane's registers hold
  // their start values.
  always @(posedge clk) begin
    if (!rst_n && !reset_local_n)
      judged = 1'b1;
    if (judged && !reset_local_n && event_seen) begin
      if (rst_n) begin
        counter_watch::drops++;
        if (counter_watch::first_drop == "")
          counter_watch::first_drop = $sformatf("lane %0d at %0.3f ns, %s", lane, $realtime / 1ns, event_text());
        if (counter_watch::drops <= 10)
          $display("ERROR %0.3f ns: lane %0d counters drop an event in the first cycle after the core reset, %s",
                   $realtime / 1ns, lane, event_text());
      end else begin
        counter_watch::entry_events++;
      end
    end
    if (lane >= 0 && lane < counter_watch::LANES)
      for (int n = 0; n < counter_watch::COUNTERS; n++)
        counter_watch::accepted[lane][n] = reset_local_n ? counter_watch::accepted[lane][n] + longint'(amount[n]) : 0;
  end

endmodule

bind lane_counters counter_probe u_probe (
  .clk                      (clk),
  .rst_n                    (rst_n),
  .reset_local_n            (reset_local_n),
  .count_corrected_codeword (count_corrected_codeword),
  .count_uncorrectable      (count_uncorrectable),
  .count_symbols            (count_symbols),
  .lock_lost                (lock_lost),
  .count_marker             (count_marker)
);
