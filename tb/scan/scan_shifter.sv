// Shift of every scan chain of the layout's scan report, checked bit by bit at the scan outputs
`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4,
  parameter int CLOCKS = 1,
  parameter string CLOCK_NAMES = "clk"
) (
  input  logic [CLOCKS-1:0] clocks,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out,
  output logic              done
);

  // chain table, by scan port bit
  string clock_name [CHAINS];
  int clock_of [CHAINS];
  int length [CHAINS];
  bit inverts [CHAINS];
  int cycles [CLOCKS];
  int cycle [CLOCKS];
  logic seen [CHAINS][$];
  bit running = 1'b0;
  int passed = 0;
  int failed = 0;

  initial begin
    scan_in = '0;
    done = 1'b0;
  end

  // Position of a name in the space-separated list of the bench's clocks
  function automatic int clock_index(string name);
    string all = {" ", CLOCK_NAMES, " "};
    string wanted = {" ", name, " "};
    int k = 0;
    for (int i = 0; i + wanted.len() <= all.len(); i++) begin
      if (all[i] == " " && i > 0)
        k++;
      if (all.substr(i, i + wanted.len() - 1) == wanted)
        return k;
    end
    return -1;
  endfunction

  // One line a chain: scan input bit, clock, length in flops. The report gives no polarity. Every
  // link of a chain is an SDFH flop, or a block's chain of such flops, and each flop's QN inverts,
  // so a chain inverts when its length is odd.
  function automatic bit read_report(string path);
    int channel;
    string line;
    string name;
    string clock;
    int flops;
    int bit_index;
    bit ok = 1'b1;
    bit listed [CHAINS];
    channel = $fopen(path, "r");
    if (channel == 0) begin
      $display("FAIL report: can't read %s", path);
      return 1'b0;
    end
    foreach (listed[c])
      listed[c] = 1'b0;
    while ($fgets(line, channel) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %s %d", name, clock, flops) != 3
          || $sscanf(name, "scan_in[%d]", bit_index) != 1) begin
        $display("FAIL report: line not understood: %s", line);
        ok = 1'b0;
        continue;
      end
      if (bit_index < 0 || bit_index >= CHAINS || listed[bit_index]) begin
        $display("FAIL report: %s is no scan input of this level, or listed twice", name);
        ok = 1'b0;
        continue;
      end
      if (clock_index(clock) < 0 || flops < 1) begin
        $display("FAIL report: %s has clock %s and length %0d", name, clock, flops);
        ok = 1'b0;
        continue;
      end
      listed[bit_index] = 1'b1;
      clock_name[bit_index] = clock;
      clock_of[bit_index] = clock_index(clock);
      length[bit_index] = flops;
      inverts[bit_index] = flops % 2;
    end
    $fclose(channel);
    foreach (listed[c])
      if (!listed[c]) begin
        $display("FAIL report: no chain from scan_in[%0d]", c);
        ok = 1'b0;
      end
    return ok;
  endfunction

  // Stimulus: a flush of zeros, a one walking through the chain, two fills of alternating bits
  // (neighbouring chains in opposite phase) and one of pseudo-random bits
  function automatic logic stimulus(int chain, int t);
    int unsigned mixed;
    int n = length[chain];
    if (t < n)
      return 1'b0;
    if (t < 2 * n)
      return t == n;
    if (t < 4 * n)
      return (t + chain) % 2;
    if (t < 5 * n) begin
      mixed = (t * 32'h9e3779b1) ^ (chain * 32'h85ebca6b);
      mixed ^= mixed >> 15;
      mixed *= 32'h2c1b3c6d;
      return mixed[17];
    end
    return 1'b0;
  endfunction

  // Mismatches against a chain of the given length and polarity, over the cycles in which its
  // output follows the stimulus
  function automatic int mismatches(int chain, int flops, bit invert, bit any, output int first);
    first = -1;
    mismatches = 0;
    for (int t = flops; t < seen[chain].size(); t++)
      if (seen[chain][t] !== (stimulus(chain, t - flops) ^ invert)) begin
        if (first < 0)
          first = t;
        mismatches++;
        if (any)
          return mismatches;
      end
  endfunction

  // The output sampled at a falling edge reflects the edges before it, so the bit driven before
  // rising edge t is expected there at the falling edge after rising edge t + length - 1.
  task automatic step(int k);
    for (int c = 0; c < CHAINS; c++)
      if (clock_of[c] == k) begin
        seen[c].push_back(scan_out[c]);
        scan_in[c] = stimulus(c, cycle[k]);
      end
    cycle[k]++;
  endtask

  for (genvar k = 0; k < CLOCKS; k++) begin : domain
    always @(negedge clocks[k])
      if (running && cycle[k] < cycles[k])
        step(k);
  end

  // Verdict per chain, with the length and polarity that the output does follow when it fails
  task automatic judge(int c);
    int first;
    int errors;
    int found = -1;
    bit found_inverts;
    int probe;
    int probe_first;
    errors = mismatches(c, length[c], inverts[c], 1'b0, first);
    if (errors == 0) begin
      passed++;
      $display("PASS chain scan_in[%0d] on %s: %0d flops, %s", c, clock_name[c], length[c],
               inverts[c] ? "inverting" : "not inverting");
      return;
    end
    failed++;
    // nearest lengths first
    for (int offset = 0; offset <= length[c] && found < 0; offset++)
      for (int sign = -1; sign <= 1 && found < 0; sign += 2) begin
        probe = length[c] + sign * offset;
        for (int invert = 0; invert < 2 && found < 0 && probe > 0; invert++)
          if (mismatches(c, probe, invert, 1'b1, probe_first) == 0) begin
            found = probe;
            found_inverts = invert;
          end
      end
    if (found > 0)
      $display("FAIL chain scan_in[%0d] on %s: expected %0d flops %s, output follows %0d flops %s",
               c, clock_name[c], length[c], inverts[c] ? "inverting" : "not inverting", found,
               found_inverts ? "inverting" : "not inverting");
    else
      $display("FAIL chain scan_in[%0d] on %s: expected %0d flops %s, %0d of %0d bits wrong from cycle %0d (seen %b), and no other length fits",
               c, clock_name[c], length[c], inverts[c] ? "inverting" : "not inverting", errors,
               seen[c].size() - length[c], first, seen[c][first]);
  endtask

  initial begin
    string path;
    int longest;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL report: no +chains=FILE given");
      failed += CHAINS + 1;
    end
    else if (!read_report(path)) begin
      $display("FAIL report: %s, so no chain is shifted", path);
      failed += CHAINS + 1;
    end
    else begin
      passed++;
      $display("PASS report: %0d chains in %s", CHAINS, path);
      for (int k = 0; k < CLOCKS; k++) begin
        longest = 0;
        for (int c = 0; c < CHAINS; c++)
          if (clock_of[c] == k && length[c] > longest)
            longest = length[c];
        cycles[k] = 6 * longest;
        cycle[k] = 0;
      end
      running = 1'b1;
      for (int k = 0; k < CLOCKS; k++)
        wait (cycle[k] >= cycles[k]);
      running = 1'b0;
      $display("shift ended at %t", $realtime);
      for (int c = 0; c < CHAINS; c++)
        judge(c);
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    done = 1'b1;
  end

endmodule
