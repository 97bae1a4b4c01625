// Scan shift of the decoder tile's netlist
`timescale 1ns/1ps

module dec_tile_scan_tb;

  localparam int CHAINS = 4;
  localparam realtime PERIOD = 5ns;
  localparam time WATCHDOG = 20ms;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic done;
  wire out_valid;
  wire out_first;
  wire [79:0] out_error;
  wire status_valid;
  wire [3:0] status_count;
  wire status_early;
  wire status_uncorrectable;

  // Shift mode with the clock enable low, so that test_mode alone must open the tile's clock gate
  dec_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .clock_enable(1'b0),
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
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter #(
    .CHAINS(CHAINS),
    .CLOCKS(1),
    .CLOCK_NAMES("clk")
  ) shifter (
    .clocks(clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    wait (done);
    $finish;
  end

  initial begin
    #WATCHDOG;
    $display("FAIL watchdog: shift not finished after %0t", $time);
    $display("scan shift: 0 passed, 1 failed");
    $finish;
  end

endmodule
