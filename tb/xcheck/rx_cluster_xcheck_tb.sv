// Four-state run of the cluster's netlist from an unknown start: both resets, then idle inputs
`timescale 1ns/1ps

module rx_cluster_xcheck_tb;

  import sim_sizes::LANES;

  localparam int CHAINS = 4 * LANES + 8;
  localparam realtime PERIOD = 0.711ns;
  localparam realtime REG_PERIOD = 5ns;
  localparam realtime REG_CLOCK_DELAY = 0.3ns;
  localparam realtime RESET_LENGTH = 20ns;
  localparam int IDLE_CYCLES = 600;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  wire [80*LANES-1:0] flit_data;
  wire [LANES-1:0] flit_valid;
  wire [LANES-1:0] flit_sof;
  wire [LANES-1:0] flit_uncorrectable;
  wire [20*LANES-1:0] flit_header;
  wire [1279:0] pass_out;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [CHAINS-1:0] scan_out;

  rx_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #REG_CLOCK_DELAY;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Checks, each with its first violation
  localparam int CHECKS = 6;
  string name [CHECKS] = '{"flit_valid known", "flit_sof known", "flit_uncorrectable known",
                           "flit_data zero while flit_valid is low", "reg_ack known",
                           "flit_valid and reg_ack unknown at the start"};
  int errors [CHECKS] = '{default: 0};
  string first [CHECKS];

  task automatic check(int index, bit ok, string seen);
    if (ok)
      return;
    if (errors[index] == 0)
      first[index] = $sformatf("%s at %0t", seen, $time);
    errors[index]++;
  endtask

  function automatic bit data_idle(int lane);
    return flit_valid[lane] !== 1'b0 || flit_data[80*lane +: 80] === 80'd0;
  endfunction

  int cycles_checked = 0;
  int reg_cycles_checked = 0;
  bit checking = 1'b0;

  always @(negedge clk)
    if (checking) begin
      check(0, !$isunknown(flit_valid), $sformatf("flit_valid %b", flit_valid));
      check(1, !$isunknown(flit_sof), $sformatf("flit_sof %b", flit_sof));
      check(2, !$isunknown(flit_uncorrectable), $sformatf("flit_uncorrectable %b", flit_uncorrectable));
      for (int lane = 0; lane < LANES; lane++)
        check(3, data_idle(lane), $sformatf("lane %0d flit_data %h", lane, flit_data[80*lane +: 80]));
      cycles_checked++;
    end

  always @(negedge reg_clk)
    if (checking) begin
      check(4, !$isunknown(reg_ack), $sformatf("reg_ack %b", reg_ack));
      reg_cycles_checked++;
    end

  int passed = 0;
  int failed = 0;

  // The outputs are unknown before the first clock edge, since the run starts from X. Both resets are
  // held for their minimum length and released together at a falling edge of the core clock. They
  // have acted by then, so the outputs are judged from the release on.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(PERIOD / 4);
    check(5, &flit_valid === 1'bx && reg_ack === 1'bx, $sformatf("flit_valid %b, reg_ack %b", flit_valid, reg_ack));
    #(RESET_LENGTH - PERIOD / 4);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    for (int i = 0; i < CHECKS; i++)
      if (errors[i] == 0) begin
        passed++;
        $display("PASS %s%s", name[i], i == 4 ? $sformatf(", %0d cycles after reset", reg_cycles_checked)
                 : i < 4 ? $sformatf(", %0d cycles after reset", cycles_checked) : "");
      end
      else begin
        failed++;
        $display("FAIL %s: %0d errors, first %s", name[i], errors[i], first[i]);
      end
    $display("four-state: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
