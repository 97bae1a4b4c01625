// Scan shift of the cluster's netlist, with the tiles' own netlists in their place
`timescale 1ns/1ps

module rx_cluster_scan_tb;

  import sim_sizes::LANES;

  localparam int CHAINS = 4 * LANES + 8;
  localparam realtime PERIOD = 5ns;
  localparam realtime REG_CLOCK_DELAY = 1.5ns;
  localparam time WATCHDOG = 50ms;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic done;
  wire [80*LANES-1:0] flit_data;
  wire [LANES-1:0] flit_valid;
  wire [LANES-1:0] flit_sof;
  wire [LANES-1:0] flit_uncorrectable;
  wire [20*LANES-1:0] flit_header;
  wire [1279:0] pass_out;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // Shift mode: both resets released, the function inputs idle
  rx_cluster dut (
    .clk(clk),
    .rst_n(1'b1),
    .rx_data({80*LANES{1'b0}}),
    .rx_valid({LANES{1'b0}}),
    .flit_data(flit_data),
    .flit_valid(flit_valid),
    .flit_sof(flit_sof),
    .flit_uncorrectable(flit_uncorrectable),
    .flit_header(flit_header),
    .pass_in(1280'd0),
    .pass_out(pass_out),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shifter #(
    .CHAINS(CHAINS),
    .CLOCKS(2),
    .CLOCK_NAMES("clk reg_clk")
  ) shifter (
    .clocks({reg_clk, clk}),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  // Both clocks at the shift period. The register clock rises 1.5 ns after the core clock, so that a
  // chain that passes from the core clock to the register clock without a lockup latch loses a bit.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #REG_CLOCK_DELAY;
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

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
