// Four-state run of the decoder tile's netlist from an unknown start: reset, then idle inputs
`timescale 1ns/1ps

module dec_tile_xcheck_tb;

  localparam realtime PERIOD = 0.711ns;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire out_valid;
  wire out_first;
  wire [79:0] out_error;
  wire status_valid;
  wire [3:0] status_count;
  wire status_early;
  wire status_uncorrectable;
  wire [3:0] scan_out;

  dec_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .clock_enable(1'b1),
    .in_valid(1'b0),
    .in_first(1'b0),
    .in_data(80'd0),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_error(out_error),
    .status_valid(status_valid),
    .status_count(status_count),
    .status_early(status_early),
    .status_uncorrectable(status_uncorrectable),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Checks, each with its first violation
  localparam int CHECKS = 5;
  string name [CHECKS] = '{"out_valid known", "out_first known", "status_valid known",
                           "out_error zero while out_valid is low", "out_valid unknown at the start"};
  int errors [CHECKS] = '{default: 0};
  string first [CHECKS];

  task automatic check(int index, bit ok, string seen);
    if (ok)
      return;
    if (errors[index] == 0)
      first[index] = $sformatf("%s at %0t", seen, $time);
    errors[index]++;
  endtask

  int cycles_checked = 0;
  bit checking = 1'b0;

  always @(negedge clk)
    if (checking) begin
      check(0, !$isunknown(out_valid), $sformatf("out_valid %b", out_valid));
      check(1, !$isunknown(out_first), $sformatf("out_first %b", out_first));
      check(2, !$isunknown(status_valid), $sformatf("status_valid %b", status_valid));
      check(3, out_valid !== 1'b0 || out_error === 80'd0, $sformatf("out_error %h", out_error));
      cycles_checked++;
    end

  int passed = 0;
  int failed = 0;

  // The outputs are unknown before the first clock edge, since the run starts from X. The reset is
  // held low for its minimum length of 8 cycles and released at a falling edge. It has acted by then,
  // so the outputs are judged from the release on.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(PERIOD / 4);
    check(4, out_valid === 1'bx, $sformatf("out_valid %b", out_valid));
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    for (int i = 0; i < CHECKS; i++)
      if (errors[i] == 0) begin
        passed++;
        $display("PASS %s%s", name[i], i < 4 ? $sformatf(", %0d cycles after reset", cycles_checked) : "");
      end
      else begin
        failed++;
        $display("FAIL %s: %0d errors in %0d cycles, first %s", name[i], errors[i], cycles_checked, first[i]);
      end
    $display("four-state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
