// Top-level testbench of the receive cluster, checked against the reference model's vectors
`timescale 1ns/1ps

// What the lane counters' probes saw, by lane and counter. The probes are bound in only by the
// simulator runs of make counter-probe, since sign-off's bench may not reach inside the design.
package counter_watch;
  localparam int LANES = 8;
  localparam int COUNTERS = 5;
  int probes = 0;
  int misplaced = 0;
  int drops = 0;
  int entry_events = 0;
  string first_drop = "";
  longint accepted [LANES][COUNTERS];
endpackage

module rx_cluster_tb;

  localparam int LANES = 8;
  localparam int SCAN_CHAINS = 4 * LANES + 8;

  // format and timing from the specification
  localparam int BEATS = 68;
  localparam int FLIT_BEATS = 64;
  localparam logic [79:0] MARKER = 80'hC168_21E2_9B5D_3A0F_7C94;
  localparam int MARKER_TOLERANCE = 4;
  localparam int DECODE_LATENCY = 44;
  localparam int LAST_FLIT_BEAT = 110;
  localparam int VERDICT_CYCLE = 110;
  localparam int LATENCY_LIMIT = 44;
  localparam int PASS_LATENCY = 2;
  localparam int CORE_RESET_SETTLE = 7;
  localparam int GAP_FIRST = LAST_FLIT_BEAT - BEATS;
  localparam int GAP_LAST = BEATS + 10;
  localparam int LOCKED_LAG = 40;
  localparam real RESET_NS = 20.0;
  localparam int RESET_AM_PERIOD = 4;
  localparam int LONG_PERIOD = 1024;
  localparam int REVISION = 1;

  // register map
  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] LANE_ENABLE = 12'h001;
  localparam logic [11:0] AM_PERIOD = 12'h002;
  localparam logic [11:0] STATUS = 12'h003;
  localparam logic [11:0] COUNTER_BASE = 12'h100;
  localparam int CORRECTED_CODEWORDS = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int CORRECTED_SYMBOLS = 2;
  localparam int LOCK_LOSSES = 3;
  localparam int MARKERS = 4;
  localparam int COUNTERS = 5;

  // bench margins
  localparam int SEARCH_MARGIN = 6;
  localparam int READY_MARGIN = 16;
  localparam int MATCH_SLACK = 12;
  localparam int REG_TIMEOUT = 400;
  localparam int LOCAL_ACK_LIMIT = 2;
  localparam int COUNTER_ACK_LIMIT = 24;
  localparam int REPORT_LIMIT = 30;
  localparam longint NEVER = 64'h1000_0000_0000_0000;

  // vector store
  localparam int TILE_MAX = 640;
  localparam int MARKER_ITEM = TILE_MAX;
  localparam int LANE_FILES = 4;
  localparam int LANE_CODEWORDS = 24;
  localparam int LANE_DATA = 18;
  localparam int LANE_ITEM_BASE = TILE_MAX + 1;
  localparam int NEAR_MISS_BASE = LANE_ITEM_BASE + LANE_FILES * LANE_CODEWORDS;
  localparam int NEAR_MISSES = 6;
  localparam int NEAR_MISS_SPREAD = 5;
  localparam int ITEMS = NEAR_MISS_BASE + NEAR_MISSES;

  // slot tags
  localparam int NONE = 0;
  localparam int MAY = 1;
  localparam int MUST = 2;

  // lane states as the bench expects them
  localparam int OFF = 0;
  localparam int SEARCH = 1;
  localparam int CONFIRM = 2;
  localparam int LOCKED = 3;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [80*LANES-1:0] rx_data = '0;
  logic [LANES-1:0] rx_valid = '0;
  logic [80*LANES-1:0] flit_data;
  logic [LANES-1:0] flit_valid;
  logic [LANES-1:0] flit_sof;
  logic [20*LANES-1:0] flit_header;
  logic [LANES-1:0] flit_uncorrectable;
  logic [1279:0] pass_in = '0;
  logic [1279:0] pass_out;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rx_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .flit_data(flit_data),
    .flit_valid(flit_valid),
    .flit_sof(flit_sof),
    .flit_header(flit_header),
    .flit_uncorrectable(flit_uncorrectable),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.711;
  real reg_period_ns = 5.0;
  int clk_high_ps = 355;
  int clk_low_ps = 356;
  int reg_high_ps = 2500;
  int reg_low_ps = 2500;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    reg_high_ps = $rtoi(reg_period_ns * 1000.0 + 0.5) / 2;
    reg_low_ps = $rtoi(reg_period_ns * 1000.0 + 0.5) - reg_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  // The register clock starts 1.237 ns late so that its edges drift across the core clock's.
  initial begin
    #(1237ps);
    forever begin
      #(reg_low_ps * 1ps) reg_clk = 1'b1;
      #(reg_high_ps * 1ps) reg_clk = 1'b0;
    end
  end

  // random numbers
  int unsigned random_state = 32'h6d2b79f5;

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
    return {random_word(), random_word(), random_word()};
  endfunction

  // results
  int errors = 0;
  longint cycle = 0;
  longint reg_cycle = 0;
  string test = "workload";
  string fail_reason = "";
  string stage = "start";
  bit verbose = 1'b0;

  function automatic void step(string text);
    stage = text;
    if (verbose)
      $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (fail_reason == "")
      fail_reason = text;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Faults of the bench's own plan, such as a scenario whose lock phase it cannot predict
  function automatic void bench_fault(string text);
    fail({"bench: ", text});
  endfunction

  // vectors
  logic [79:0] rx_beat [ITEMS*BEATS];
  logic [79:0] flit_beat [ITEMS*FLIT_BEATS];
  logic [19:0] item_header [ITEMS];
  bit item_unc [ITEMS];
  int item_count_low [ITEMS];
  int item_count_high [ITEMS];
  bit item_slice [ITEMS];
  bit item_near [ITEMS];
  bit item_decoded_marker [ITEMS];
  int item_errors [ITEMS];
  string item_kind [ITEMS];
  int tile_items = 0;

  logic [79:0] out_scratch [TILE_MAX*BEATS];
  logic [79:0] status_scratch [TILE_MAX];
  logic [79:0] lane_flit_scratch [LANE_DATA*(FLIT_BEATS+1)];
  logic [79:0] lane_kind_scratch [LANE_CODEWORDS];
  logic [79:0] marker_scratch [BEATS];

  function automatic int read_kinds(string path, int base, int limit);
    int fd;
    int index;
    int count;
    int found;
    int words;
    string line;
    string kind;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return 0;
    end
    words = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 12 && line.substr(0, 11) == "// codeword ") begin
        kind = "";
        count = 0;
        found = $sscanf(line, "// codeword %d: %s %d", index, kind, count);
        if (found < 2 || index != words || index >= limit) begin
          fail($sformatf("%s: unreadable line '%s'", path, line));
          break;
        end
        if (kind.len() > 0 && kind.substr(kind.len() - 1, kind.len() - 1) == ",")
          kind = kind.substr(0, kind.len() - 2);
        item_kind[base + index] = kind;
        item_errors[base + index] = found == 3 ? count : 0;
        words++;
      end
    end
    $fclose(fd);
    return words;
  endfunction

  function automatic int popcount80(logic [79:0] value);
    int total = 0;
    for (int i = 0; i < 80; i++)
      total += int'(value[i]);
    return total;
  endfunction

  function automatic void item_properties(int item);
    logic [79:0] first;
    logic [79:0] decoded;
    first = rx_beat[item*BEATS];
    decoded = {item_header[item], flit_beat[item*FLIT_BEATS][79:20]};
    item_slice[item] = first[79:64] == MARKER[79:64];
    item_near[item] = popcount80(first ^ MARKER) <= MARKER_TOLERANCE;
    item_decoded_marker[item] = decoded == MARKER;
  endfunction

  // Flit beat j is the low 60 bits of decoded beat j and the high 20 of beat j+1.
  function automatic void flits_from_beats(int item, int source);
    for (int j = 0; j < FLIT_BEATS; j++)
      flit_beat[item*FLIT_BEATS + j] = {out_scratch[source*BEATS + j][59:0], out_scratch[source*BEATS + j + 1][79:60]};
    item_header[item] = out_scratch[source*BEATS][79:60];
  endfunction

  // A codeword flagged uncorrectable leaves exactly as it was received.
  function automatic logic [79:0] received_flit_beat(int item, int j);
    return {rx_beat[item*BEATS + j][59:0], rx_beat[item*BEATS + j + 1][79:60]};
  endfunction

  function automatic logic [19:0] received_header(int item);
    return rx_beat[item*BEATS][79:60];
  endfunction

  // The marker codeword with five bit errors in its first beat, one past the lock's tolerance: all in
  // one 16-bit group (pattern 0 to 4, group 4 holding the marker's first 16 bits) or one in each group.
  function automatic void near_miss(int item, int pattern);
    logic [79:0] flips;
    logic [7:0] symbols;
    flips = '0;
    for (int b = 0; b < 5; b++)
      flips[pattern == NEAR_MISS_SPREAD ? 16*b + 7 : 16*pattern + 3*b] = 1'b1;
    symbols = '0;
    for (int i = 0; i < 80; i++)
      if (flips[i])
        symbols[i / 10] = 1'b1;

    for (int k = 0; k < BEATS; k++)
      rx_beat[item*BEATS + k] = rx_beat[MARKER_ITEM*BEATS + k];
    rx_beat[item*BEATS] ^= flips;
    for (int j = 0; j < FLIT_BEATS; j++)
      flit_beat[item*FLIT_BEATS + j] = flit_beat[MARKER_ITEM*FLIT_BEATS + j];
    item_header[item] = item_header[MARKER_ITEM];
    item_unc[item] = 1'b0;
    item_count_low[item] = $countones(symbols);
    item_count_high[item] = $countones(symbols);
    item_kind[item] = $sformatf("marker_near_miss%0d", pattern);
    item_errors[item] = $countones(symbols);
  endfunction

  task automatic load_vectors();
    string names [LANE_FILES] = '{"clean", "light", "full", "heavy"};
    int words;
    int base;
    int data;
    int count;

    // tile cases
    tile_items = read_kinds("tests/cases/tile_rx.hex", 0, TILE_MAX);
    if (tile_items == 0)
      return;
    $readmemh("tests/cases/tile_rx.hex", rx_beat, 0, tile_items*BEATS - 1);
    $readmemh("tests/cases/tile_out.hex", out_scratch, 0, tile_items*BEATS - 1);
    $readmemh("tests/cases/tile_status.hex", status_scratch, 0, tile_items - 1);
    for (int i = 0; i < tile_items; i++) begin
      flits_from_beats(i, i);
      item_unc[i] = status_scratch[i][11];
      count = int'(status_scratch[i][9:0]);
      item_count_low[i] = count;
      item_count_high[i] = count;
    end

    // marker codeword
    $readmemh("tests/cases/marker.hex", marker_scratch);
    for (int k = 0; k < BEATS; k++) begin
      rx_beat[MARKER_ITEM*BEATS + k] = marker_scratch[k];
      out_scratch[k] = marker_scratch[k];
    end
    flits_from_beats(MARKER_ITEM, 0);
    item_unc[MARKER_ITEM] = 1'b0;
    item_count_low[MARKER_ITEM] = 0;
    item_count_high[MARKER_ITEM] = 0;
    item_kind[MARKER_ITEM] = "marker";
    item_errors[MARKER_ITEM] = 0;

    // lane streams
    for (int f = 0; f < LANE_FILES; f++) begin
      base = LANE_ITEM_BASE + f*LANE_CODEWORDS;
      words = read_kinds($sformatf("tests/cases/lane_%s_cw.hex", names[f]), base, LANE_CODEWORDS);
      if (words != LANE_CODEWORDS) begin
        fail($sformatf("lane_%s_cw.hex holds %0d codewords, expected %0d", names[f], words, LANE_CODEWORDS));
        return;
      end
      $readmemh($sformatf("tests/cases/lane_%s_cw.hex", names[f]), rx_beat, base*BEATS, (base + LANE_CODEWORDS)*BEATS - 1);
      $readmemh($sformatf("tests/cases/lane_%s_flits.hex", names[f]), lane_flit_scratch);
      $readmemh($sformatf("tests/cases/lane_%s_kind.hex", names[f]), lane_kind_scratch);
      data = 0;
      for (int c = 0; c < LANE_CODEWORDS; c++) begin
        if (lane_kind_scratch[c][0] == 1'b1) begin
          for (int j = 0; j < FLIT_BEATS; j++)
            flit_beat[(base + c)*FLIT_BEATS + j] = flit_beat[MARKER_ITEM*FLIT_BEATS + j];
          item_header[base + c] = item_header[MARKER_ITEM];
          item_unc[base + c] = 1'b0;
          item_count_low[base + c] = 0;
          item_count_high[base + c] = 0;
        end else begin
          for (int j = 0; j < FLIT_BEATS; j++)
            flit_beat[(base + c)*FLIT_BEATS + j] = lane_flit_scratch[data*(FLIT_BEATS+1) + j];
          item_header[base + c] = lane_flit_scratch[data*(FLIT_BEATS+1) + FLIT_BEATS][19:0];
          item_unc[base + c] = lane_flit_scratch[data*(FLIT_BEATS+1) + FLIT_BEATS][20];
          // The lane files give no root count, so a codeword past the code's reach that still decodes gets a range.
          if (item_errors[base + c] <= 15) begin
            item_count_low[base + c] = item_errors[base + c];
            item_count_high[base + c] = item_errors[base + c];
          end else begin
            item_count_low[base + c] = 1;
            item_count_high[base + c] = 15;
          end
          data++;
        end
      end
      if (data != LANE_DATA)
        fail($sformatf("lane_%s: %0d data codewords, expected %0d", names[f], data, LANE_DATA));
    end

    for (int k = 0; k < NEAR_MISSES; k++)
      near_miss(NEAR_MISS_BASE + k, k);

    for (int i = 0; i < ITEMS; i++)
      if (i < tile_items || i >= MARKER_ITEM)
        item_properties(i);
    for (int k = 0; k < NEAR_MISSES; k++)
      if (item_near[NEAR_MISS_BASE + k] || !item_decoded_marker[NEAR_MISS_BASE + k])
        bench_fault($sformatf("near-miss marker %0d is within the tolerance or does not decode to the marker", k));
    if (!item_slice[MARKER_ITEM] || !item_near[MARKER_ITEM] || !item_decoded_marker[MARKER_ITEM])
      fail("marker.hex does not start with the alignment marker");
  endtask

  function automatic bit kind_is(int item, string prefix);
    if (item_kind[item].len() < prefix.len())
      return 1'b0;
    return item_kind[item].substr(0, prefix.len() - 1) == prefix;
  endfunction

  // stimulus pools
  int pool [$];
  int lane_pool_base [LANES];
  int lane_pool_size [LANES];
  int lane_pool_step [LANES];
  int lane_pool_next [LANES];
  int far_period [LANES];
  int far_position [LANES];
  int marker_override [LANES][$];
  int data_override [LANES][$];
  bit sequence_mode [LANES];
  int sequence_base [LANES];
  int sequence_position [LANES];

  function automatic int next_item(int l);
    int item;
    bit due;
    if (sequence_mode[l]) begin
      item = sequence_base[l] + sequence_position[l];
      sequence_position[l] = (sequence_position[l] + 1) % LANE_CODEWORDS;
      return item;
    end
    due = far_position[l] == 0;
    far_position[l] = (far_position[l] + 1) % far_period[l];
    if (due)
      return marker_override[l].size() > 0 ? marker_override[l].pop_front() : MARKER_ITEM;
    if (data_override[l].size() > 0)
      return data_override[l].pop_front();
    item = pool[lane_pool_base[l] + lane_pool_next[l] % lane_pool_size[l]];
    lane_pool_next[l] += lane_pool_step[l];
    return item;
  endfunction

  function automatic void use_pool(int l, int base, int size, int start, int step);
    sequence_mode[l] = 1'b0;
    lane_pool_base[l] = base;
    lane_pool_size[l] = size;
    lane_pool_next[l] = start;
    lane_pool_step[l] = step;
  endfunction

  function automatic void pool_from_kind(string prefix, bit exclude_markers);
    for (int i = 0; i < tile_items; i++)
      if (kind_is(i, prefix) && !(exclude_markers && kind_is(i, "marker")))
        pool.push_back(i);
  endfunction

  function automatic int find_item(string kind, int skip);
    for (int i = 0; i < tile_items; i++)
      if (item_kind[i] == kind) begin
        if (skip == 0)
          return i;
        skip--;
      end
    bench_fault($sformatf("no tile case of kind %s", kind));
    return MARKER_ITEM;
  endfunction

  function automatic int find_flagged(int skip);
    for (int i = 0; i < tile_items; i++)
      if (item_unc[i] && !item_decoded_marker[i]) begin
        if (skip == 0)
          return i;
        skip--;
      end
    bench_fault("no flagged tile case");
    return MARKER_ITEM;
  endfunction

  // expected flits, one entry per codeword sent
  typedef struct {
    int item;
    longint first;
    longint last;
    int tag;
    int number;
    string note;
  } slot_t;

  slot_t expected [LANES][$];

  typedef struct {
    longint due;
    int epoch;
    int item;
  } verdict_t;

  verdict_t verdicts [LANES][$];

  // expected lane state
  int applied_period = RESET_AM_PERIOD;
  int lock_state [LANES];
  int confirm_left [LANES];
  int slot_position [LANES];
  int miss_count [LANES];
  int epoch [LANES];
  bit doubt [LANES];
  bit doubt_marker [LANES];
  longint doubt_start [LANES];
  bit early_lock [LANES];
  bit ambiguous_marker [LANES];
  longint search_maybe [LANES];
  longint search_sure [LANES];
  longint lock_cycle [LANES];
  longint lock_change [LANES];
  longint link_cycle [LANES];
  int lock_count [LANES];

  // Disables that the bench times exactly: the lane drains until the gap after the first marker slot
  // that ends once the bundle is in, and stops there.
  bit drain_wait [LANES];
  longint drain_applied [LANES];
  longint stop_slot [LANES];
  longint last_slot_end [LANES];

  // codeword on its way in
  int send_item [LANES];
  longint send_first [LANES];
  int send_tag [LANES];
  string send_note [LANES];
  int send_epoch [LANES];
  bit send_slot [LANES];
  bit send_doubt [LANES];
  int send_sequence [LANES];
  int sequence_count [LANES];

  // expected counters, as a range, and the sum of what was read
  longint count_low [LANES][COUNTERS];
  longint count_high [LANES][COUNTERS];
  longint count_read [LANES][COUNTERS];
  longint counter_quiet_until = 0;

  function automatic void count_add(int l, int n, longint low, longint high);
    if (cycle <= counter_quiet_until)
      return;
    count_low[l][n] += low;
    count_high[l][n] += high;
  endfunction

  function automatic void trace(int l, string text);
    if (verbose)
      $display("cycle %0d lane %0d: %s", cycle, l, text);
  endfunction

  function automatic void set_lock_state(int l, int state);
    if (state != lock_state[l])
      trace(l, $sformatf("expected state %0d to %0d", lock_state[l], state));
    if ((state == LOCKED) != (lock_state[l] == LOCKED))
      lock_change[l] = cycle;
    lock_state[l] = state;
  endfunction

  function automatic void lose_lock(int l, longint now);
    trace(l, $sformatf("lock lost, %0d verdicts pending", verdicts[l].size()));
    if (lock_state[l] == LOCKED)
      count_add(l, LOCK_LOSSES, 1, 1);
    epoch[l]++;
    set_lock_state(l, SEARCH);
    search_maybe[l] = now;
    search_sure[l] = now;
    miss_count[l] = 0;
    early_lock[l] = 1'b0;
    ambiguous_marker[l] = 1'b0;
  endfunction

  function automatic void check_phase_known(int l);
    if (far_period[l] != applied_period && !sequence_mode[l])
      bench_fault($sformatf("lane %0d: marker in the window where search may start, with the far end at %0d and the core at %0d",
                            l, far_period[l], applied_period));
  endfunction

  function automatic void codeword_begin(int l, int item, longint first);
    int tag;
    string note;
    bit slot;
    tag = NONE;
    note = "lane not locked";
    slot = 1'b0;
    sequence_count[l]++;
    if (doubt[l]) begin
      if (item_slice[item] && item_near[item])
        doubt_marker[l] = 1'b1;
    end else begin
      case (lock_state[l])
        OFF: note = "lane off";
        SEARCH: begin
          if (item_slice[item] && item_near[item]) begin
            if (first >= search_sure[l] + SEARCH_MARGIN) begin
              set_lock_state(l, CONFIRM);
              confirm_left[l] = applied_period;
              if (ambiguous_marker[l])
                early_lock[l] = 1'b1;
              ambiguous_marker[l] = 1'b0;
              note = early_lock[l] ? "marker slot" : "marker found in search";
            end else if (first + SEARCH_MARGIN >= search_maybe[l]) begin
              ambiguous_marker[l] = 1'b1;
              check_phase_known(l);
            end
          end else if (early_lock[l]) begin
            tag = MAY;
          end
          if (early_lock[l] && item_decoded_marker[item])
            count_add(l, MARKERS, 0, 1);
        end
        CONFIRM: begin
          confirm_left[l]--;
          if (confirm_left[l] == 0) begin
            if (item_near[item]) begin
              set_lock_state(l, LOCKED);
              slot_position[l] = 0;
              slot = 1'b1;
              miss_count[l] = 0;
              early_lock[l] = 1'b0;
              lock_cycle[l] = first;
              lock_count[l]++;
              note = "first marker slot";
            end else begin
              if (early_lock[l])
                bench_fault($sformatf("lane %0d: confirm fails where the lane may already be locked", l));
              set_lock_state(l, SEARCH);
              search_maybe[l] = first;
              search_sure[l] = first;
              note = "confirm missed";
            end
          end else if (early_lock[l]) begin
            tag = MAY;
            if (item_decoded_marker[item])
              count_add(l, MARKERS, 0, 1);
          end else begin
            note = "lane confirming";
          end
        end
        default: begin
          slot_position[l] = (slot_position[l] + 1) % applied_period;
          if (slot_position[l] == 0) begin
            slot = 1'b1;
            note = "marker slot";
          end else begin
            tag = MUST;
          end
        end
      endcase
    end
    if (verbose)
      trace(l, $sformatf("codeword %0d begins: %s, tag %0d (%s), slot %b", sequence_count[l], item_kind[item], tag, note,
                         slot));
    send_item[l] = item;
    send_first[l] = first;
    send_tag[l] = tag;
    send_note[l] = note;
    send_epoch[l] = epoch[l];
    send_slot[l] = slot;
    send_doubt[l] = doubt[l];
    send_sequence[l] = sequence_count[l];
  endfunction

  function automatic void codeword_done(int l, longint last);
    slot_t entry;
    verdict_t verdict;
    entry.item = send_item[l];
    entry.first = send_first[l];
    entry.last = last;
    entry.tag = send_tag[l];
    entry.note = send_note[l];
    entry.number = send_sequence[l];
    if (entry.tag == MUST && send_epoch[l] != epoch[l]) begin
      entry.tag = NONE;
      entry.note = "lock lost during the codeword";
    end
    if (send_doubt[l]) begin
      entry.tag = MAY;
      if (item_decoded_marker[entry.item])
        count_add(l, MARKERS, 0, 1);
    end
    expected[l].push_back(entry);
    if (send_slot[l] && send_epoch[l] == epoch[l] && !send_doubt[l] && drain_wait[l]) begin
      if (last <= drain_applied[l]) begin
        bench_fault($sformatf("lane %0d: marker slot ends at cycle %0d while a disable may be crossing", l, last));
      end else begin
        // The lane stops before this slot's status, so it is never judged.
        trace(l, "lane stops after this marker slot");
        drain_wait[l] = 1'b0;
        stop_slot[l] = last;
        epoch[l]++;
        set_lock_state(l, OFF);
        lane_enabled[l] = 1'b0;
        send_item[l] = -1;
        return;
      end
    end
    if (send_slot[l] && send_epoch[l] == epoch[l] && !send_doubt[l]) begin
      last_slot_end[l] = last;
      verdict.due = last + VERDICT_CYCLE;
      verdict.epoch = epoch[l];
      verdict.item = send_item[l];
      verdicts[l].push_back(verdict);
    end
    send_item[l] = -1;
  endfunction

  function automatic void apply_verdicts(int l);
    verdict_t verdict;
    while (verdicts[l].size() > 0 && verdicts[l][0].due <= cycle) begin
      verdict = verdicts[l].pop_front();
      if (verdict.epoch != epoch[l]) begin
        if (doubt[l] && item_decoded_marker[verdict.item] && !item_unc[verdict.item])
          count_add(l, MARKERS, 0, 1);
      end else if (lock_state[l] == LOCKED) begin
        trace(l, $sformatf("verdict on %s: %s", item_kind[verdict.item], item_unc[verdict.item] ? "miss" :
                            item_decoded_marker[verdict.item] ? "good" : "not the marker"));
        if (item_unc[verdict.item]) begin
          miss_count[l]++;
          if (miss_count[l] == 3)
            lose_lock(l, cycle);
        end else if (item_decoded_marker[verdict.item]) begin
          count_add(l, MARKERS, 1, 1);
          miss_count[l] = 0;
        end else begin
          lose_lock(l, cycle);
        end
      end
    end
  endfunction

  // Events whose cycle the bench cannot know (a bundle crossing) open a window of doubt.
  function automatic void doubt_open(int l, longint now, int retro, bit surely_lost, bit maybe_lost);
    if (lock_state[l] == LOCKED && !early_lock[l] && !doubt[l])
      count_add(l, LOCK_LOSSES, surely_lost ? 1 : 0, (surely_lost || maybe_lost) ? 1 : 0);
    else if (early_lock[l] && !doubt[l])
      count_add(l, LOCK_LOSSES, 0, 1);
    if (!doubt[l]) begin
      doubt_start[l] = now;
      doubt_marker[l] = 1'b0;
    end
    doubt[l] = 1'b1;
    epoch[l]++;
    if (send_item[l] >= 0)
      send_doubt[l] = 1'b1;
    for (int i = 0; i < expected[l].size(); i++)
      if (expected[l][i].last >= now - retro && expected[l][i].tag == MUST)
        expected[l][i].tag = MAY;
    verdicts[l].delete();
  endfunction

  function automatic void doubt_close(int l, longint now, int state, bit kept_lock);
    doubt[l] = 1'b0;
    early_lock[l] = 1'b0;
    ambiguous_marker[l] = 1'b0;
    miss_count[l] = 0;
    if (state == OFF) begin
      set_lock_state(l, OFF);
      return;
    end
    set_lock_state(l, SEARCH);
    search_maybe[l] = doubt_start[l];
    search_sure[l] = now + READY_MARGIN;
    if (kept_lock) begin
      early_lock[l] = 1'b1;
      check_phase_known(l);
    end
    if (doubt_marker[l]) begin
      ambiguous_marker[l] = 1'b1;
      check_phase_known(l);
    end
  endfunction

  // lane stimulus
  int lane_offset [LANES];
  bit link_up [LANES];
  bit link_active [LANES];
  bit gap_request [LANES];
  int beat_index [LANES];
  logic [79:0] previous_beat [LANES];
  bit tail_pending [LANES];
  bit lane_enabled [LANES];

  function automatic void drive_lane(int l);
    logic [79:0] beat;
    logic [159:0] window;
    if (!link_up[l]) begin
      rx_valid[l] = 1'b0;
      rx_data[80*l +: 80] = random_beat();
      if (link_active[l]) begin
        // The link went down: the codeword on its way is abandoned and the stream restarts later.
        link_active[l] = 1'b0;
        send_item[l] = -1;
        tail_pending[l] = 1'b0;
        beat_index[l] = 0;
        previous_beat[l] = random_beat();
        if (doubt[l])
          bench_fault($sformatf("lane %0d: link down inside a window of doubt", l));
        else if (lock_state[l] == LOCKED || lock_state[l] == CONFIRM)
          lose_lock(l, cycle);
      end
      return;
    end
    if (gap_request[l]) begin
      gap_request[l] = 1'b0;
      rx_valid[l] = 1'b0;
      rx_data[80*l +: 80] = random_beat();
      if (doubt[l])
        bench_fault($sformatf("lane %0d: rx_valid gap inside a window of doubt", l));
      else if (lock_state[l] == LOCKED || lock_state[l] == CONFIRM)
        lose_lock(l, cycle);
      return;
    end
    if (!link_active[l]) begin
      link_active[l] = 1'b1;
      link_cycle[l] = cycle;
    end

    if (tail_pending[l]) begin
      tail_pending[l] = 1'b0;
      codeword_done(l, cycle);
    end
    if (beat_index[l] == 0) begin
      send_item[l] = next_item(l);
      codeword_begin(l, send_item[l], cycle);
    end
    beat = rx_beat[send_item[l]*BEATS + beat_index[l]];
    window = {previous_beat[l], beat} >> lane_offset[l];
    rx_valid[l] = 1'b1;
    rx_data[80*l +: 80] = window[79:0];
    previous_beat[l] = beat;
    beat_index[l]++;
    if (beat_index[l] == BEATS) begin
      beat_index[l] = 0;
      if (lane_offset[l] == 0)
        codeword_done(l, cycle);
      else
        tail_pending[l] = 1'b1;
    end
  endfunction

  function automatic void set_link(int l, bit up);
    link_up[l] = up;
  endfunction

  // flit monitor
  int flit_next [LANES];
  longint flit_start [LANES];
  int flit_item [LANES];
  longint flit_origin [LANES];
  int flit_sequence [LANES];
  logic [19:0] header_seen [LANES];
  longint header_free_until [LANES];
  bit header_cleared [LANES];
  longint reset_cut_until = 0;
  int core_reset_low = 0;
  bit outputs_judged = 1'b0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_by_offset [80];
  int lane_latency_count [LANES];
  int lane_latency_min [LANES];
  int lane_latency_max [LANES];
  longint flits_total = 0;
  longint flits_flagged = 0;
  longint rate_first_start [LANES];
  int rate_first_sequence [LANES];
  longint rate_last_start [LANES];
  int rate_last_sequence [LANES];
  bit rate_measure = 1'b0;

  // increments the bench expects, for timing counter reads against them
  typedef struct {
    longint due;
    int lane;
    int counter;
  } increment_t;

  increment_t increments [$];

  function automatic string entry_text(int l, slot_t entry);
    return $sformatf("lane %0d codeword %0d (%s, %0d errors, last bits in cycle %0d)", l, entry.number,
                     item_kind[entry.item], item_errors[entry.item], entry.last);
  endfunction

  function automatic void expire_expected(int l);
    while (expected[l].size() > 0 && cycle > expected[l][0].last + DECODE_LATENCY + MATCH_SLACK) begin
      if (expected[l][0].tag == MUST)
        fail($sformatf("no flit for %s", entry_text(l, expected[l][0])));
      void'(expected[l].pop_front());
    end
  endfunction

  function automatic void start_flit(int l, logic [79:0] data, logic [19:0] header);
    int chosen;
    bit content;
    slot_t entry;
    increment_t increment;
    int latency;
    chosen = -1;
    content = 1'b0;
    for (int i = 0; i < expected[l].size(); i++) begin
      if (cycle - expected[l][i].last < DECODE_LATENCY - MATCH_SLACK)
        break;
      if (item_header[expected[l][i].item] == header && flit_beat[expected[l][i].item*FLIT_BEATS] == data) begin
        chosen = i;
        content = 1'b1;
        break;
      end
    end
    if (chosen < 0)
      for (int i = 0; i < expected[l].size(); i++)
        if (expected[l][i].tag != NONE && cycle - expected[l][i].last == DECODE_LATENCY) begin
          chosen = i;
          break;
        end
    if (chosen < 0) begin
      fail($sformatf("lane %0d: flit that no codeword explains, header %h beat 0 %h", l, header, data));
      flit_item[l] = -1;
      return;
    end
    for (int i = 0; i < chosen; i++)
      if (expected[l][i].tag == MUST)
        fail($sformatf("no flit for %s", entry_text(l, expected[l][i])));
    entry = expected[l][chosen];
    for (int i = 0; i <= chosen; i++)
      void'(expected[l].pop_front());

    if (entry.tag == NONE)
      fail($sformatf("flit from %s, which must give none (%s)", entry_text(l, entry), entry.note));
    if (!content)
      fail($sformatf("%s: header %h beat 0 %h, expected %h %h", entry_text(l, entry), header, data,
                     item_header[entry.item], flit_beat[entry.item*FLIT_BEATS]));
    if (item_unc[entry.item] && (header !== received_header(entry.item) || data !== received_flit_beat(entry.item, 0)))
      fail($sformatf("%s: flagged uncorrectable but changed, header %h beat 0 %h, received %h %h", entry_text(l, entry),
                     header, data, received_header(entry.item), received_flit_beat(entry.item, 0)));

    latency = int'(cycle - entry.last);
    if (latency != DECODE_LATENCY)
      fail($sformatf("%s: decode latency %0d cycles, expected %0d", entry_text(l, entry), latency, DECODE_LATENCY));
    if (latency > LATENCY_LIMIT)
      fail($sformatf("%s: decode latency %0d cycles, above the limit of %0d", entry_text(l, entry), latency,
                     LATENCY_LIMIT));
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    lane_latency_count[l]++;
    if (latency < lane_latency_min[l])
      lane_latency_min[l] = latency;
    if (latency > lane_latency_max[l])
      lane_latency_max[l] = latency;
    if (latency_by_offset[lane_offset[l]] < 0)
      latency_by_offset[lane_offset[l]] = latency;
    else if (latency_by_offset[lane_offset[l]] != latency)
      fail($sformatf("lane %0d: decode latency %0d at offset %0d, earlier %0d", l, latency, lane_offset[l],
                     latency_by_offset[lane_offset[l]]));

    flit_item[l] = entry.item;
    flit_origin[l] = entry.last;
    flit_sequence[l] = entry.number;
    flit_start[l] = cycle;
    flit_next[l] = 1;

    if (rate_measure) begin
      if (rate_first_start[l] < 0) begin
        rate_first_start[l] = cycle;
        rate_first_sequence[l] = entry.number;
      end
      rate_last_start[l] = cycle;
      rate_last_sequence[l] = entry.number;
    end

    increment.due = cycle + LAST_FLIT_BEAT - DECODE_LATENCY;
    increment.lane = l;
    if (item_unc[entry.item]) begin
      increment.counter = UNCORRECTABLE;
      increments.push_back(increment);
    end else if (item_count_high[entry.item] > 0) begin
      increment.counter = CORRECTED_CODEWORDS;
      increments.push_back(increment);
      increment.counter = CORRECTED_SYMBOLS;
      increments.push_back(increment);
    end
  endfunction

  function automatic void finish_flit(int l);
    int item;
    item = flit_item[l];
    flit_next[l] = -1;
    if (item < 0)
      return;
    flits_total++;
    if (item_unc[item]) begin
      flits_flagged++;
      count_add(l, UNCORRECTABLE, 1, 1);
    end else if (item_count_high[item] > 0) begin
      count_add(l, CORRECTED_CODEWORDS, item_count_low[item] > 0 ? 1 : 0, 1);
      count_add(l, CORRECTED_SYMBOLS, item_count_low[item], item_count_high[item]);
    end
  endfunction

  function automatic longint flit_due(int l);
    return flit_start[l] + (flit_next[l] < FLIT_BEATS - 1 ? flit_next[l] : LAST_FLIT_BEAT - DECODE_LATENCY);
  endfunction

  function automatic void observe_lane(int l);
    logic valid;
    logic sof;
    logic unc;
    logic [79:0] data;
    logic [19:0] header;
    logic [79:0] expected_beat;
    bit cut_allowed;
    int j;
    valid = flit_valid[l];
    sof = flit_sof[l];
    unc = flit_uncorrectable[l];
    data = flit_data[80*l +: 80];
    header = flit_header[20*l +: 20];
    cut_allowed = cycle <= reset_cut_until;

    expire_expected(l);
    if (!outputs_judged)
      return;

    if ($isunknown({valid, sof, unc})) begin
      fail($sformatf("lane %0d: flit_valid %b flit_sof %b flit_uncorrectable %b", l, valid, sof, unc));
      return;
    end
    if ($isunknown(header))
      fail($sformatf("lane %0d: flit_header unknown (%h)", l, header));

    // The flit port of a lane in the core reset is held low once the reset has passed its synchronizer
    // and the lane's own reset registers.
    if (core_reset_low >= CORE_RESET_SETTLE && (valid || sof || unc || data !== '0 || header !== '0))
      fail($sformatf("lane %0d: flit port valid %b sof %b flag %b header %h data %h, %0d cycles into a core reset", l,
                     valid, sof, unc, header, data, core_reset_low));

    if (valid == 1'b0) begin
      if (data !== '0)
        fail($sformatf("lane %0d: flit_data %h while flit_valid is low", l, data));
      if (sof || unc)
        fail($sformatf("lane %0d: flit_sof %b flit_uncorrectable %b while flit_valid is low", l, sof, unc));
      if (flit_next[l] >= 0 && cycle >= flit_due(l)) begin
        if (!cut_allowed)
          fail($sformatf("lane %0d codeword %0d: flit beat %0d missing", l, flit_sequence[l], flit_next[l]));
        flit_next[l] = -1;
      end
    end else begin
      if ($isunknown(data))
        fail($sformatf("lane %0d: flit_data unknown while flit_valid is high (%h)", l, data));
      if (sof) begin
        if (flit_next[l] >= 0 && !cut_allowed)
          fail($sformatf("lane %0d codeword %0d: new flit at beat %0d", l, flit_sequence[l], flit_next[l]));
        if (unc)
          fail($sformatf("lane %0d: flit_uncorrectable with flit beat 0", l));
        start_flit(l, data, header);
        header_seen[l] = header;
        header_cleared[l] = 1'b0;
      end else if (flit_next[l] < 0) begin
        fail($sformatf("lane %0d: flit beat without a start, data %h", l, data));
      end else if (cycle != flit_due(l)) begin
        fail($sformatf("lane %0d codeword %0d: flit beat %0d in cycle %0d, due in cycle %0d", l, flit_sequence[l],
                       flit_next[l], cycle, flit_due(l)));
        flit_next[l] = -1;
      end else begin
        j = flit_next[l];
        if (flit_item[l] >= 0) begin
          expected_beat = flit_beat[flit_item[l]*FLIT_BEATS + j];
          if (data !== expected_beat)
            fail($sformatf("lane %0d codeword %0d (%s): flit beat %0d is %h, expected %h", l, flit_sequence[l],
                           item_kind[flit_item[l]], j, data, expected_beat));
          if (item_unc[flit_item[l]] && data !== received_flit_beat(flit_item[l], j))
            fail($sformatf("lane %0d codeword %0d (%s): flagged uncorrectable but flit beat %0d is %h, received %h", l,
                           flit_sequence[l], item_kind[flit_item[l]], j, data, received_flit_beat(flit_item[l], j)));
          if (unc !== (j == FLIT_BEATS - 1 && item_unc[flit_item[l]]))
            fail($sformatf("lane %0d codeword %0d (%s): flit_uncorrectable %b on flit beat %0d", l,
                           flit_sequence[l], item_kind[flit_item[l]], unc, j));
        end
        if (j == FLIT_BEATS - 1) begin
          if (flit_item[l] >= 0 && cycle - flit_origin[l] != LAST_FLIT_BEAT)
            fail($sformatf("lane %0d codeword %0d: flit beat 63 in cycle %0d after the last bits, expected %0d", l,
                           flit_sequence[l], cycle - flit_origin[l], LAST_FLIT_BEAT));
          finish_flit(l);
        end else begin
          flit_next[l] = j + 1;
        end
      end
    end

    // header holds between flits, and is cleared by a reset
    if (!sof && cycle > header_free_until[l]) begin
      if (header_cleared[l] && header !== '0)
        fail($sformatf("lane %0d: flit_header %h after a reset, expected zero", l, header));
      else if (!header_cleared[l] && header !== header_seen[l])
        fail($sformatf("lane %0d: flit_header changed between flits, %h to %h", l, header_seen[l], header));
    end
    if (!sof)
      header_seen[l] = header;
  endfunction

  // pass-through
  logic [1279:0] pass_history [4];
  int pass_latency_min = 1 << 30;
  int pass_latency_max = -1;
  longint pass_checked = 0;

  function automatic void observe_pass();
    int found;
    if (cycle < 4)
      return;
    found = -1;
    for (int k = 1; k <= 3; k++)
      if (pass_out === pass_history[k - 1]) begin
        found = k;
        break;
      end
    if (found < 0) begin
      fail($sformatf("pass_out matches none of the last three pass_in values (differs from two cycles back in %0d bits)",
                     $countones(pass_out ^ pass_history[PASS_LATENCY - 1])));
      return;
    end
    pass_checked++;
    if (found < pass_latency_min)
      pass_latency_min = found;
    if (found > pass_latency_max)
      pass_latency_max = found;
    if (found != PASS_LATENCY)
      fail($sformatf("pass-through latency %0d cycles, expected %0d", found, PASS_LATENCY));
  endfunction

  function automatic void drive_pass();
    for (int k = 3; k > 0; k--)
      pass_history[k] = pass_history[k - 1];
    for (int w = 0; w < 40; w++)
      pass_in[32*w +: 32] = random_word();
    pass_history[0] = pass_in;
  endfunction

  // core resets as the lanes see them
  bit core_reset_seen = 1'b1;
  bit core_in_reset = 1'b1;
  longint core_release_cycle = 0;

  // set while the register port is held in reset across the core's release, so no bundle can come
  bit bundle_held = 1'b0;

  function automatic void core_reset_asserted();
    core_in_reset = 1'b1;
    reset_cut_until = cycle + 8;
    counter_quiet_until = cycle + 8;
    for (int l = 0; l < LANES; l++) begin
      epoch[l]++;
      set_lock_state(l, OFF);
      early_lock[l] = 1'b0;
      ambiguous_marker[l] = 1'b0;
      doubt_marker[l] = 1'b0;
      miss_count[l] = 0;
      verdicts[l].delete();
      for (int i = 0; i < expected[l].size(); i++)
        if (expected[l][i].tag == MUST && expected[l][i].last + LAST_FLIT_BEAT + 2 >= cycle)
          expected[l][i].tag = MAY;
      for (int n = 0; n < COUNTERS; n++) begin
        count_low[l][n] = 0;
        count_high[l][n] = 0;
        count_read[l][n] = 0;
      end
      header_free_until[l] = 64'h7fff_ffff_ffff_ffff;
    end
    increments.delete();
  endfunction

  function automatic void core_reset_released();
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
    for (int l = 0; l < LANES; l++) begin
      header_free_until[l] = cycle + 8;
      header_cleared[l] = 1'b1;
      if (lane_enabled[l] && !doubt[l] && !bundle_held) begin
        set_lock_state(l, SEARCH);
        search_maybe[l] = cycle;
        search_sure[l] = NEVER;
      end
    end
  endfunction

  // After the core reset the lanes search once the bundle is in; ready is when STATUS showed it.
  function automatic void lanes_ready(longint ready);
    for (int l = 0; l < LANES; l++) begin
      if (doubt[l])
        doubt_close(l, ready, lane_enabled[l] ? SEARCH : OFF, 1'b0);
      if (lane_enabled[l]) begin
        if (lock_state[l] == OFF) begin
          set_lock_state(l, SEARCH);
          search_maybe[l] = core_release_cycle;
        end else if (core_release_cycle < search_maybe[l]) begin
          search_maybe[l] = core_release_cycle;
        end
        if (lock_state[l] == SEARCH && search_sure[l] >= NEVER)
          search_sure[l] = ready + READY_MARGIN;
      end
    end
  endfunction

  // core clock: outputs of the last edge, then inputs for the next
  always @(negedge clk) begin
    cycle++;
    core_reset_low = rst_n ? 0 : core_reset_low + 1;
    if (!rst_n && core_reset_seen == 1'b0) begin
      core_reset_seen = 1'b1;
      core_reset_asserted();
    end else if (rst_n && core_reset_seen) begin
      core_reset_seen = 1'b0;
      core_reset_released();
    end
    if (cycle == 8)
      outputs_judged = 1'b1;
    while (increments.size() > 0 && increments[0].due < cycle)
      void'(increments.pop_front());
    for (int l = 0; l < LANES; l++) begin
      observe_lane(l);
      apply_verdicts(l);
    end
    observe_pass();
    for (int l = 0; l < LANES; l++)
      drive_lane(l);
    drive_pass();
    scan_in = {random_word(), random_word()};
  end

  // register port
  // Accesses take turns in the order they were asked for.
  int reg_tickets = 0;
  int reg_serving = 0;
  bit reg_reset_seen = 1'b1;
  int reg_reset_low = 0;
  int reg_since_release = 0;
  bit reg_ack_last = 1'b0;
  bit reg_judged = 1'b0;
  longint reg_transfers = 0;

  // rising edges of reg_clk that have sampled reg_rst_n low, for the reports
  int reg_edges_in_reset = 0;
  realtime reg_reset_fall = 0;

  always @(negedge reg_rst_n)
    reg_reset_fall = $realtime;

  always @(posedge reg_clk)
    reg_edges_in_reset = reg_rst_n ? 0 : reg_edges_in_reset + 1;

  function automatic string reg_reset_text();
    if (reg_rst_n)
      return $sformatf("register port out of reset for %0d cycles", reg_since_release);
    return $sformatf("reg_rst_n low since %0.3f ns, %0d rising edges of reg_clk", reg_reset_fall / 1ns,
                     reg_edges_in_reset);
  endfunction

  always @(negedge reg_clk) begin
    reg_cycle++;
    if (!reg_rst_n) begin
      reg_reset_low++;
      reg_since_release = 0;
    end else begin
      reg_reset_low = 0;
      reg_since_release++;
    end
    if (reg_reset_low >= 3)
      reg_judged = 1'b1;
    if (reg_judged) begin
      if ($isunknown(reg_ack)) begin
        fail($sformatf("reg_ack unknown in register cycle %0d", reg_cycle));
      end else begin
        if (reg_ack && !reg_req)
          fail($sformatf("reg_ack without reg_req at %0.3f ns (%s)", $realtime / 1ns, reg_reset_text()));
        if (reg_ack && reg_ack_last)
          fail("reg_ack high in two cycles in a row");
        if (reg_ack && (reg_edges_in_reset >= 3 || (reg_rst_n && reg_since_release <= 1)))
          fail($sformatf("reg_ack while the register port is in reset at %0.3f ns (%s)", $realtime / 1ns,
                         reg_reset_text()));
      end
      reg_ack_last = reg_ack === 1'b1;
    end
  end

  function automatic bit is_counter(logic [11:0] address);
    return address >= COUNTER_BASE && address < COUNTER_BASE + 8*LANES && address[2:0] < COUNTERS;
  endfunction

  // One transfer; ack_limit 0 means no bound (held by a reset). When reg_rst_n falls, the request is
  // held until the port's synchronized reset has asserted (two rising edges), and an acknowledge that
  // comes before then completes the transfer.
  realtime reg_edge_time = 0;

  always @(negedge reg_clk)
    reg_edge_time = $realtime;

  // Whether the last transfer was acknowledged. An abandoned read leaves its result unknown, which a
  // two-state simulator cannot show.
  bit reg_acknowledged = 1'b0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result, input int ack_limit, input bit through_reset = 1'b0);
    int waited;
    int ticket;
    ticket = reg_tickets++;
    while (ticket != reg_serving)
      @(negedge reg_clk);
    if ($realtime != reg_edge_time)
      @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();
    if (ack_limit > 0 && reg_since_release < 3)
      ack_limit += 3 - reg_since_release;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT &&
               (reg_rst_n || reg_edges_in_reset < 2 || through_reset));
    result = 'x;
    reg_acknowledged = reg_ack === 1'b1;
    if (reg_ack !== 1'b1) begin
      if (reg_rst_n)
        fail($sformatf("no acknowledge for the %s of 0x%03h in %0d register cycles", write ? "write" : "read", address,
                       waited));
    end else begin
      if (ack_limit > 0 && waited > ack_limit)
        fail($sformatf("%s of 0x%03h acknowledged after %0d register cycles, limit %0d", write ? "write" : "read",
                       address, waited, ack_limit));
      result = reg_rdata;
      if ($isunknown(result))
        fail($sformatf("reg_rdata unknown (%h) for 0x%03h", result, address));
      if (write && result !== '0)
        fail($sformatf("reg_rdata %h with the acknowledge of a write", result));
      reg_transfers++;
      @(negedge reg_clk);
    end
    reg_req = 1'b0;
    reg_write = 1'(random_word());
    reg_addr = 12'(random_word());
    reg_wdata = random_word();
    reg_serving++;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] result);
    int limit;
    limit = is_counter(address) ? (core_in_reset ? 0 : COUNTER_ACK_LIMIT) : LOCAL_ACK_LIMIT;
    reg_access(1'b0, address, '0, result, limit);
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] result;
    reg_access(1'b1, address, data, result, LOCAL_ACK_LIMIT);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] result;
    reg_read(address, result);
    if ((result & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h reads %h, expected %h (mask %h)", what, address, result, value, mask));
  endtask

  // counters
  task automatic read_counter(input int l, input int n, input bit check_upper);
    logic [31:0] value;
    reg_read(COUNTER_BASE + 12'(8*l + n), value);
    if (!reg_acknowledged || $isunknown(value))
      return;
    count_read[l][n] += value;
    if (check_upper && count_read[l][n] > count_high[l][n])
      fail($sformatf("lane %0d counter %0d: reads sum to %0d, more than the %0d the bench expects", l, n,
                     count_read[l][n], count_high[l][n]));
  endtask

  task automatic check_counters(string when);
    step($sformatf("counter check, %s", when));
    for (int l = 0; l < LANES; l++)
      for (int n = 0; n < COUNTERS; n++) begin
        read_counter(l, n, 1'b0);
        if (count_read[l][n] < count_low[l][n] || count_read[l][n] > count_high[l][n])
          fail($sformatf("%s: lane %0d counter %0d reads sum to %0d, expected %0d to %0d", when, l, n,
                         count_read[l][n], count_low[l][n], count_high[l][n]));
      end
  endtask

  bit background_reads = 1'b0;
  bit background_running = 1'b0;

  task automatic counter_reader();
    int l;
    int n;
    background_running = 1'b1;
    l = 0;
    n = 0;
    while (background_reads) begin
      read_counter(l, n, 1'b1);
      n = (n + 1) % COUNTERS;
      if (n == 0)
        l = (l + 1) % LANES;
    end
    background_running = 1'b0;
  endtask

  task automatic stop_background();
    step("stopping background reads");
    background_reads = 1'b0;
    while (background_running)
      @(negedge reg_clk);
  endtask

  // configuration as software sees it
  logic [LANES-1:0] config_enable = '1;
  int config_period = RESET_AM_PERIOD;

  task automatic read_status(output logic [31:0] value);
    reg_read(STATUS, value);
  endtask

  task automatic wait_config_applied(output longint applied);
    logic [31:0] value;
    step("waiting for CONFIG_APPLIED");
    for (int tries = 0; tries < 200; tries++) begin
      read_status(value);
      if (value[0] === 1'b1 && value[1] === 1'b0) begin
        applied = cycle;
        return;
      end
    end
    fail("CONFIG_APPLIED did not rise");
    applied = cycle;
  endtask

  task automatic check_config_readback();
    reg_expect(LANE_ENABLE, (32'h1 << LANES) - 1, 32'(config_enable), "LANE_ENABLE read-back");
    reg_expect(AM_PERIOD, 32'h0000_ffff, 32'(config_period), "AM_PERIOD read-back");
  endtask

  // LOCKED bits are compared only where the bench knows the state and it has had time to cross.
  task automatic check_locked_bits(string when);
    logic [31:0] value;
    bit expect_locked;
    read_status(value);
    for (int l = 0; l < LANES; l++) begin
      if (doubt[l] || early_lock[l] || ambiguous_marker[l] || cycle - lock_change[l] < 80)
        continue;
      expect_locked = lock_state[l] == LOCKED;
      if (value[16 + l] !== expect_locked)
        fail($sformatf("%s: STATUS LOCKED[%0d] is %b, expected %b", when, l, value[16 + l], expect_locked));
    end
  endtask

  function automatic int effective_period(int value);
    value = value & 16'hffff;
    return value < 2 ? 2 : value;
  endfunction

  task automatic set_period(int value);
    int wanted;
    longint ready;
    step($sformatf("AM_PERIOD to %0d", value));
    wanted = effective_period(value);
    if (wanted != applied_period)
      for (int l = 0; l < LANES; l++)
        if (lane_enabled[l] && lock_state[l] != OFF)
          doubt_open(l, cycle, 4, 1'b1, 1'b0);
    reg_write_word(AM_PERIOD, 32'(value));
    config_period = wanted;
    wait_config_applied(ready);
    applied_period = wanted;
    for (int l = 0; l < LANES; l++)
      if (doubt[l])
        doubt_close(l, ready, lane_enabled[l] ? SEARCH : OFF, 1'b0);
  endtask

  task automatic set_enable(logic [LANES-1:0] mask);
    longint ready;
    step($sformatf("LANE_ENABLE to %h", mask));
    for (int l = 0; l < LANES; l++)
      if (lane_enabled[l] && !mask[l] && lock_state[l] != OFF) begin
        doubt_open(l, cycle, DECODE_LATENCY + 2, 1'b0, 1'b1);
        header_free_until[l] = NEVER;
      end else if (!lane_enabled[l] && mask[l] && !core_in_reset) begin
        set_lock_state(l, SEARCH);
        search_maybe[l] = cycle;
        search_sure[l] = NEVER;
      end
    reg_write_word(LANE_ENABLE, 32'(mask));
    config_enable = mask;
    wait_config_applied(ready);
    for (int l = 0; l < LANES; l++) begin
      if (lane_enabled[l] && !mask[l]) begin
        doubt_close(l, ready, OFF, 1'b0);
        header_free_until[l] = ready + LAST_FLIT_BEAT + 20;
      end else if (!lane_enabled[l] && mask[l]) begin
        search_sure[l] = ready + READY_MARGIN;
        header_free_until[l] = ready + READY_MARGIN;
      end
      lane_enabled[l] = mask[l];
    end
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_codewords(int count);
    wait_cycles(count * BEATS);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // Waits until the lane is at the given beat of a codeword of the given kind (marker or not).
  task automatic wait_beat(int l, int beat, bit marker);
    do
      @(negedge clk);
    while (!(beat_index[l] == beat && send_item[l] >= 0 && (item_slice[send_item[l]] && item_near[send_item[l]]) == marker));
  endtask

  function automatic bit all_locked(logic [LANES-1:0] mask);
    for (int l = 0; l < LANES; l++)
      if (mask[l] && (lock_state[l] != LOCKED || early_lock[l]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_locked(logic [LANES-1:0] mask, int limit);
    longint start;
    step($sformatf("waiting for lock of lanes %h", mask));
    start = cycle;
    while (!all_locked(mask) && cycle - start < limit)
      @(negedge clk);
    if (!all_locked(mask))
      bench_fault($sformatf("lanes %h not expected locked after %0d cycles", mask, limit));
  endtask

  // Takes every link down and lets the flits drain, so that counters can be compared exactly.
  // Each link drops when no marker verdict of its lane is pending; the late_verdicts run covers the other case.
  task automatic quiesce();
    bit pending;
    step("links down");
    do begin
      pending = 1'b0;
      for (int l = 0; l < LANES; l++)
        if (link_up[l] && verdicts[l].size() == 0 && !(send_slot[l] && send_item[l] >= 0 && beat_index[l] > BEATS - 4))
          set_link(l, 1'b0);
        else if (link_up[l])
          pending = 1'b1;
      @(negedge clk);
    end while (pending);
    wait_cycles(LAST_FLIT_BEAT + BEATS + 20);
  endtask

  task automatic links_up(int stagger);
    for (int l = 0; l < LANES; l++) begin
      set_link(l, 1'b1);
      if (stagger > 0)
        wait_cycles(stagger);
    end
  endtask

  // resets
  task automatic pulse_core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
  endtask

  function automatic void reg_reset_values();
    config_enable = '1;
    config_period = RESET_AM_PERIOD;
  endfunction

  task automatic power_up(bit hold_core);
    #(RESET_NS * 1ns + 3ns);
    reg_rst_n = 1'b1;
    if (!hold_core)
      rst_n = 1'b1;
  endtask

  task automatic bring_up();
    longint ready;
    step("bring-up");
    power_up(1'b0);
    wait_config_applied(ready);
    lanes_ready(ready);
    reg_expect(INFO, 32'h0000_ffff, {16'h0, 8'(REVISION), 8'(LANES)}, "INFO");
    check_config_readback();
  endtask

  function automatic void stream_defaults();
    for (int l = 0; l < LANES; l++) begin
      far_period[l] = applied_period;
      far_position[l] = 0;
      lane_offset[l] = 0;
    end
  endfunction

  function automatic void align_far_phase(int period);
    for (int l = 0; l < LANES; l++) begin
      far_period[l] = period;
      far_position[l] = far_position[0] % period;
    end
  endfunction

  // figures
  function automatic void report_latency();
    if (latency_max < 0)
      fail("no flit was delivered, so no decode latency was measured");
    else if (latency_min != latency_max)
      fail($sformatf("decode latency varies from %0d to %0d cycles", latency_min, latency_max));
    else
      $display("FIGURE decode_latency_cycles %0d", latency_max);
    if (pass_latency_max < 0)
      fail("the pass-through was never checked");
    else if (pass_latency_min != pass_latency_max)
      fail($sformatf("pass-through latency varies from %0d to %0d cycles", pass_latency_min, pass_latency_max));
    else
      $display("FIGURE pass_latency_cycles %0d", pass_latency_max);
  endfunction

  // Latency lines of every run, whatever its verdict. A lane that delivered no flit has no figure.
  function automatic void print_latency_lines();
    for (int l = 0; l < LANES; l++)
      if (lane_latency_count[l] == 0)
        $display("LATENCY lane=%0d codewords=0 least=- greatest=-", l);
      else
        $display("LATENCY lane=%0d codewords=%0d least=%0d greatest=%0d", l, lane_latency_count[l],
                 lane_latency_min[l], lane_latency_max[l]);
    if (pass_checked == 0)
      $display("LATENCY pass_through transfers=0 least=- greatest=-");
    else
      $display("LATENCY pass_through transfers=%0d least=%0d greatest=%0d", pass_checked, pass_latency_min,
               pass_latency_max);
  endfunction

  // counter probes
  function automatic void check_counter_probes();
    if (counter_watch::probes == 0) begin
      $display("counter probe: not bound, so the counters' inputs were not watched");
      return;
    end
    if (counter_watch::probes != LANES || counter_watch::misplaced != 0)
      fail($sformatf("counter probe: %0d probes bound, %0d outside a lane, expected one in each of %0d lanes",
                     counter_watch::probes, counter_watch::misplaced, LANES));
    if (counter_watch::drops > 0)
      fail($sformatf("counter probe: %0d events lost, first %s", counter_watch::drops, counter_watch::first_drop));
    $display("counter probe: %0d lanes watched, %0d events lost after a core reset, %0d met counters being cleared",
             counter_watch::probes, counter_watch::drops, counter_watch::entry_events);
  endfunction

  // Reads since the last core reset against what reached the counters' inputs, exactly
  function automatic void check_counters_exact(string when);
    if (counter_watch::probes != LANES)
      return;
    for (int l = 0; l < LANES; l++)
      for (int n = 0; n < COUNTERS; n++)
        if (count_read[l][n] != counter_watch::accepted[l][n])
          fail($sformatf("%s: lane %0d counter %0d reads sum to %0d, but %0d reached its inputs", when, l, n,
                         count_read[l][n], counter_watch::accepted[l][n]));
  endfunction

  // stimulus set-ups
  function automatic void pool_correctable();
    pool.delete();
    for (int i = 0; i < tile_items; i++)
      if (!kind_is(i, "marker") && !kind_is(i, "heavy"))
        pool.push_back(i);
  endfunction

  function automatic void pool_heavy();
    pool.delete();
    for (int i = 0; i < tile_items; i++)
      if (kind_is(i, "heavy"))
        pool.push_back(i);
  endfunction

  function automatic void lanes_from_pool(int phase_step);
    for (int l = 0; l < LANES; l++) begin
      use_pool(l, 0, pool.size(), l, LANES);
      far_period[l] = applied_period;
      far_position[l] = (l * phase_step) % applied_period;
    end
  endfunction

  // figures of the workload
  function automatic void report_rate();
    int rate;
    int lanes_measured;
    longint span;
    int words;
    rate = -1;
    lanes_measured = 0;
    for (int l = 0; l < LANES; l++) begin
      if (rate_first_start[l] < 0 || rate_last_sequence[l] == rate_first_sequence[l]) begin
        fail($sformatf("lane %0d: too few flits to measure cycles per codeword", l));
        continue;
      end
      span = rate_last_start[l] - rate_first_start[l];
      words = rate_last_sequence[l] - rate_first_sequence[l];
      if (span % words != 0 || (rate >= 0 && span / words != rate))
        fail($sformatf("lane %0d: %0d cycles for %0d codewords", l, span, words));
      rate = int'(span / words);
      lanes_measured++;
    end
    if (lanes_measured == LANES)
      $display("FIGURE cycles_per_codeword %0d", rate);
  endfunction

  // Reads each counter at a chosen distance before an increment, so that a snapshot meets one.
  task automatic snapshot_sweep(int distances);
    int counter;
    int lane;
    bit found;
    int missed;
    int spent;
    step("snapshot sweep");
    missed = 0;
    for (int d = 0; d < distances; d++) begin
      counter = d % 4 == 3 ? MARKERS : d % 3;
      found = 1'b0;
      spent = 0;
      while (!found && spent < 400) begin
        @(negedge reg_clk);
        spent++;
        foreach (increments[i])
          if (increments[i].counter == counter && increments[i].due - cycle == d) begin
            lane = increments[i].lane;
            found = 1'b1;
            break;
          end
        if (!found && counter == MARKERS)
          for (int l = 0; l < LANES && !found; l++)
            for (int i = 0; i < verdicts[l].size(); i++)
              if (verdicts[l][i].due - cycle == d && item_decoded_marker[verdicts[l][i].item]) begin
                lane = l;
                found = 1'b1;
                break;
              end
      end
      if (found)
        read_counter(lane, counter, 1'b1);
      else
        missed++;
    end
    if (missed > distances / 4)
      fail($sformatf("snapshot sweep found no increment at %0d of %0d distances", missed, distances));
  endtask

  // exact disables
  task automatic wait_slot_end(int l, output longint slot_end);
    longint seen;
    seen = last_slot_end[l];
    while (last_slot_end[l] == seen)
      @(negedge clk);
    slot_end = last_slot_end[l];
  endtask

  // Clears the lanes' enable bits just after a marker slot, so that the bundle is surely in before the next
  // slot ends; with again set, the bits are set again before that slot.
  task automatic disable_at_slot(logic [LANES-1:0] lanes, int reference, bit again);
    longint slot_end;
    longint ready;
    step($sformatf("lanes %h disabled after a marker slot%s", lanes, again ? ", enabled again while draining" : ""));
    wait_slot_end(reference, slot_end);
    while (cycle < slot_end + GAP_LAST + 10)
      @(negedge clk);
    for (int l = 0; l < LANES; l++)
      if (lanes[l]) begin
        if (lock_state[l] != LOCKED || early_lock[l] || doubt[l] || last_slot_end[l] < slot_end - 1)
          bench_fault($sformatf("lane %0d: not locked in phase with lane %0d for an exact disable", l, reference));
        drain_wait[l] = 1'b1;
        drain_applied[l] = NEVER;
        if (!again)
          header_free_until[l] = NEVER;
      end
    config_enable = config_enable & ~lanes;
    reg_write_word(LANE_ENABLE, 32'(config_enable));
    wait_config_applied(ready);
    if (again) begin
      config_enable = config_enable | lanes;
      reg_write_word(LANE_ENABLE, 32'(config_enable));
      wait_config_applied(ready);
    end
    if (ready + 10 >= slot_end + applied_period * BEATS + GAP_FIRST)
      bench_fault($sformatf("disable of lanes %h applied in cycle %0d, too near the next marker slot", lanes, ready));
    for (int l = 0; l < LANES; l++)
      if (lanes[l]) begin
        if (again)
          drain_wait[l] = 1'b0;
        else
          drain_applied[l] = ready;
      end
  endtask

  // STATUS shows the lanes locked until the gap after their stopping slot, and unlocked after it.
  task automatic watch_drain(logic [LANES-1:0] lanes);
    logic [31:0] value;
    bit open;
    longint start;
    step($sformatf("watching lanes %h drain", lanes));
    start = cycle;
    do begin
      read_status(value);
      open = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (!lanes[l])
          continue;
        if (stop_slot[l] < 0 || cycle < stop_slot[l] + GAP_FIRST) begin
          if (value[16 + l] !== 1'b1)
            fail($sformatf("lane %0d: STATUS shows it unlocked before the gap after its last marker slot", l));
        end else if (cycle > stop_slot[l] + GAP_LAST + LOCKED_LAG && value[16 + l] !== 1'b0) begin
          fail($sformatf("lane %0d: STATUS shows it locked %0d cycles after its last marker slot ended", l,
                         cycle - stop_slot[l]));
        end
        if (stop_slot[l] < 0 || cycle < stop_slot[l] + GAP_LAST + 2 * LOCKED_LAG)
          open = 1'b1;
      end
    end while (open && errors == 0 && cycle < start + 4 * applied_period * BEATS);
    if (open && errors == 0)
      bench_fault($sformatf("lanes %h did not stop within %0d cycles", lanes, cycle - start));
  endtask

  // A data codeword is complete when the link drops; the disable arrives while it is still in the decoder,
  // and its flit must leave whole before the lane stops.
  task automatic disable_while_decoding(int l);
    longint slot_end;
    longint done;
    longint ready;
    step($sformatf("lane %0d disabled with a codeword in its decoder", l));
    wait_slot_end(l, slot_end);
    done = slot_end + BEATS;
    while (cycle < done + 1)
      @(negedge clk);
    if (expected[l].size() == 0 || expected[l][expected[l].size() - 1].last != done ||
        expected[l][expected[l].size() - 1].tag != MUST)
      bench_fault($sformatf("lane %0d: no flit codeword ends in cycle %0d", l, done));
    gap_request[l] = 1'b1;
    header_free_until[l] = NEVER;
    config_enable[l] = 1'b0;
    reg_write_word(LANE_ENABLE, 32'(config_enable));
    if (cycle > done + 20)
      bench_fault($sformatf("lane %0d: disable acknowledged %0d cycles after the codeword ended", l, cycle - done));
    wait_config_applied(ready);
    while (cycle < done + LAST_FLIT_BEAT + 12)
      @(negedge clk);
    epoch[l]++;
    set_lock_state(l, OFF);
    lane_enabled[l] = 1'b0;
  endtask

  // runs
  task automatic run_workload();
    int offsets [12] = '{0, 79, 1, 40, 13, 27, 52, 66, 7, 33, 71, 58};
    bring_up();
    for (int l = 0; l < LANES; l++) begin
      sequence_mode[l] = 1'b1;
      sequence_base[l] = LANE_ITEM_BASE + (l % LANE_FILES) * LANE_CODEWORDS;
      sequence_position[l] = ((l / LANE_FILES) * 5) % LANE_CODEWORDS;
      lane_offset[l] = offsets[l % 12];
    end
    links_up(3);
    background_reads = 1'b1;
    fork
      counter_reader();
    join_none
    wait_locked('1, 1500);
    rate_measure = 1'b1;
    wait_codewords(40);
    rate_measure = 1'b0;
    check_locked_bits("workload");
    stop_background();
    quiesce();
    check_counters("workload");
    report_rate();
    report_latency();
  endtask

  task automatic run_correctable();
    int burst [2];
    bring_up();
    pool_correctable();
    lanes_from_pool(1);
    burst[0] = find_item("marker_beat0_burst8", 0);
    burst[1] = find_item("marker_beat0_burst8", 1);
    links_up(0);
    background_reads = 1'b1;
    fork
      counter_reader();
    join_none
    wait_locked('1, 1500);
    wait_codewords(2);

    // a burst that the code corrects on a due marker's first beat keeps lock
    marker_override[0].push_back(burst[0]);
    marker_override[1].push_back(burst[1]);
    marker_override[2].push_back(find_item("marker_clean", 0));

    // a marker pattern where no marker is due is delivered as a flit
    data_override[3].push_back(MARKER_ITEM);
    data_override[4].push_back(MARKER_ITEM);
    data_override[5].push_back(burst[0]);
    data_override[6].push_back(burst[1]);

    wait_codewords(pool.size() / LANES * 4 / 3 + 6);
    check_locked_bits("correctable");
    stop_background();
    quiesce();
    check_counters("correctable");
    report_latency();
  endtask

  task automatic run_uncorrectable();
    bring_up();
    pool_heavy();
    lanes_from_pool(1);
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = 79;
    links_up(0);
    background_reads = 1'b1;
    fork
      counter_reader();
    join_none
    wait_locked('1, 1500);
    wait_codewords(2);

    // uncorrectable marker slots: two misses keep lock, the third in a row loses it
    marker_override[0].push_back(find_flagged(0));
    marker_override[0].push_back(find_flagged(1));
    for (int k = 0; k < 3; k++)
      marker_override[1].push_back(find_flagged(2 + k));

    wait_codewords(pool.size() / LANES * 4 / 3 + 8);
    wait_locked('1, 1500);
    check_locked_bits("uncorrectable");
    stop_background();
    quiesce();
    check_counters("uncorrectable");
    report_latency();
  endtask

  task automatic run_offsets();
    int offsets [4] = '{0, 1, 40, 79};
    int bound;
    longint seen [LANES];
    logic [31:0] value;
    bit waiting;
    bring_up();
    pool_correctable();
    lanes_from_pool(3);
    for (int l = 0; l < LANES; l++) begin
      lane_offset[l] = offsets[l % 4];
      seen[l] = -1;
    end

    // lock from a clean start at every offset, seen in STATUS
    bound = (2 * applied_period + 1) * BEATS + 4;
    fork
      links_up(29);
    join_none
    waiting = 1'b1;
    while (waiting && cycle < link_cycle[0] + bound + LANES * 29 + 400) begin
      read_status(value);
      waiting = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (value[16 + l] === 1'b1 && seen[l] < 0 && link_active[l])
          seen[l] = cycle;
        if (seen[l] < 0)
          waiting = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (seen[l] < 0)
        fail($sformatf("lane %0d (offset %0d): STATUS never showed lock", l, lane_offset[l]));
      else if (seen[l] - link_cycle[l] > bound + 60)
        fail($sformatf("lane %0d (offset %0d): locked %0d cycles after its first valid beat, lock time %0d", l,
                       lane_offset[l], seen[l] - link_cycle[l], bound));
      if (lock_count[l] == 0 || lock_cycle[l] + 4 - link_cycle[l] > bound)
        bench_fault($sformatf("lane %0d: stream did not offer a lock within %0d cycles", l, bound));
    end
    wait_locked('1, 1500);
    wait_codewords(3);

    // one-cycle rx_valid gaps in mid-codeword while locked
    for (int l = 0; l < LANES; l += 3) begin
      do
        wait_beat(l, 30, 1'b0);
      while (verdicts[l].size() > 0);
      gap_request[l] = 1'b1;
    end

    // a gap while a marker is being confirmed
    set_link(1, 1'b0);
    wait_cycles(20);
    set_link(1, 1'b1);
    while (lock_state[1] != CONFIRM)
      @(negedge clk);
    wait_cycles(100);
    gap_request[1] = 1'b1;

    wait_cycles(20);
    wait_locked('1, 2000);
    wait_codewords(4);
    check_locked_bits("offsets");
    quiesce();
    check_counters("offsets");
    report_latency();
  endtask

  task automatic run_counters();
    bring_up();
    pool.delete();
    for (int i = 0; i < tile_items; i++)
      if ((kind_is(i, "random_") && item_errors[i] >= 8) || kind_is(i, "parity_only"))
        pool.push_back(i);
    for (int i = 0; i < tile_items && pool.size() < 140; i++)
      if (kind_is(i, "heavy") && item_unc[i])
        pool.push_back(i);
    lanes_from_pool(1);
    links_up(5);
    wait_locked('1, 1500);
    snapshot_sweep(60);
    quiesce();
    check_counters("counters");
    report_latency();
  endtask

  task automatic run_markers();
    int burst [2];
    bring_up();
    pool_correctable();
    lanes_from_pool(0);
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = (l * 7) % 80;
    burst[0] = find_item("marker_beat0_burst8", 0);
    burst[1] = find_item("marker_beat0_burst8", 1);
    links_up(0);
    background_reads = 1'b1;
    fork
      counter_reader();
    join_none
    wait_locked('1, 1500);
    wait_codewords(2);

    // due markers with a correctable burst on their first beat
    marker_override[0].push_back(burst[0]);
    marker_override[1].push_back(burst[1]);

    // marker patterns where none is due
    data_override[2].push_back(MARKER_ITEM);
    data_override[3].push_back(burst[0]);

    // data in a due slot
    marker_override[4].push_back(pool[4]);

    // the far end alone moves to twice the core's period
    far_period[5] = 8;
    far_period[6] = 8;

    // uncorrectable marker slots
    marker_override[7].push_back(find_flagged(0));
    marker_override[7].push_back(find_flagged(1));
    for (int k = 0; k < 3; k++)
      marker_override[3].push_back(find_flagged(2 + k));

    wait_codewords(16);
    align_far_phase(4);
    wait_locked('1, 1500);
    wait_codewords(2);
    check_locked_bits("markers at one period");

    // the core alone moves to twice the far end's period: the far end's other markers leave as flits
    wait_beat(0, 8, 1'b1);
    set_period(8);
    wait_locked('1, 2500);
    wait_codewords(10);
    check_locked_bits("core at twice the far end's period");
    check_config_readback();

    wait_beat(0, 8, 1'b1);
    set_period(4);
    wait_locked('1, 1500);
    wait_codewords(4);

    // a confirm that sees five bit errors fails, first all in the marker's first 16 bits, then elsewhere
    quiesce();
    links_up(0);
    for (int l = 0; l < LANES; l++)
      fork
        automatic int lane = l;
        begin
          while (lock_state[lane] != CONFIRM)
            @(negedge clk);
          marker_override[lane].push_back(NEAR_MISS_BASE + 4);
          while (lock_state[lane] == CONFIRM)
            @(negedge clk);
          while (lock_state[lane] != CONFIRM)
            @(negedge clk);
          marker_override[lane].push_back(NEAR_MISS_BASE + (lane % 5 == 4 ? NEAR_MISS_SPREAD : lane % 5));
        end
      join_none
    wait_locked('1, 6 * applied_period * BEATS + 400);
    wait_codewords(2);
    check_locked_bits("after confirms with near misses");

    stop_background();
    quiesce();
    check_counters("markers");
    report_latency();
  endtask

  task automatic run_lane_enable();
    logic [LANES-1:0] mask;
    bring_up();
    pool_correctable();
    lanes_from_pool(0);
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = (l * 11) % 80;
    links_up(0);
    wait_locked('1, 1500);
    wait_codewords(1);
    wait_cycles(random_range(0, BEATS - 1));

    // lane 5 disabled in mid-traffic
    mask = '1;
    mask[5] = 1'b0;
    set_enable(mask);
    wait_codewords(4);
    check_locked_bits("lane 5 disabled");
    for (int n = 0; n < COUNTERS; n++)
      read_counter(5, n, 1'b1);

    // core reset at its minimum length while the lane is disabled
    pulse_core_reset(RESET_NS);
    begin
      longint ready;
      wait_config_applied(ready);
      lanes_ready(ready);
    end
    for (int n = 0; n < COUNTERS; n++)
      read_counter(5, n, 1'b1);
    check_config_readback();
    wait_cycles(1037);
    check_locked_bits("lane 5 disabled through a core reset");

    // enabled again: search, relock, counters from zero
    set_enable('1);
    wait_locked('1, 1500);
    wait_codewords(4);
    check_locked_bits("lane 5 enabled");

    // two lanes at once, one of them in mid-flit
    while (flit_next[0] < 10)
      @(negedge clk);
    mask = '1;
    mask[0] = 1'b0;
    mask[LANES - 1] = 1'b0;
    set_enable(mask);
    wait_codewords(3);
    set_enable('1);
    wait_locked('1, 1500);
    wait_codewords(3);
    check_locked_bits("lanes 0 and 11 enabled");

    // every lane at once, each in mid-flit just before a marker slot: the flits finish
    while (!(flit_next[0] >= 10 && flit_next[0] < 20 && send_slot[0] && send_item[0] >= 0))
      @(negedge clk);
    set_enable('0);
    wait_codewords(3);
    check_locked_bits("every lane disabled");

    // An idle lane just out of its enable reset is disabled at once. The next step shows it, because a
    // lane still running would take the marker sent while it is off.
    for (int l = 0; l < LANES; l++)
      set_link(l, 1'b0);
    wait_cycles(20);
    set_enable('1);
    set_enable('0);
    wait_cycles(40);

    // links up while every lane is off, enabled in the middle of a marker: lock starts at the next one
    for (int l = 0; l < LANES; l++)
      far_position[l] = 1;
    links_up(0);
    wait_beat(0, 30, 1'b1);
    set_enable('1);
    wait_locked('1, 3 * applied_period * BEATS + 300);
    wait_codewords(3);
    check_locked_bits("every lane enabled again");

    // disables timed against the marker slots: two lanes stop in the gap after the next slot, a third
    // is enabled again while it drains and goes on, a fourth stops once its last flit has left
    disable_at_slot(8'b0000_0110, 1, 1'b0);
    watch_drain(8'b0000_0110);
    disable_at_slot(8'b0000_1000, 3, 1'b1);
    wait_codewords(applied_period + 1);
    check_locked_bits("lane 3 enabled again while draining");
    disable_while_decoding(4);
    wait_codewords(2);
    check_locked_bits("lanes 1, 2 and 4 stopped");
    set_enable('1);
    wait_locked('1, 1500);
    wait_codewords(3);
    check_locked_bits("lanes 1, 2 and 4 enabled again");

    quiesce();
    check_counters("lane_enable");
    report_latency();
  endtask

  // A request raised some register cycles after the register port's reset input rises (negative: before).
  task automatic access_after_reg_reset(int delay, int period_value);
    logic [31:0] result;
    longint ready;
    @(negedge reg_clk);
    for (int l = 0; l < LANES; l++)
      doubt_open(l, cycle, 4, period_value != applied_period, 1'b0);
    reg_rst_n = 1'b0;
    reg_reset_values();
    for (int l = 0; l < LANES; l++) begin
      far_period[l] = period_value;
      far_position[l] = far_position[0] % period_value;
    end
    wait_reg_cycles(4 + (delay < 0 ? delay : 0));
    if (delay < 0) begin
      fork
        reg_access(1'b1, AM_PERIOD, 32'(period_value), result, 0, 1'b1);
      join_none
      wait_reg_cycles(-delay);
      reg_rst_n = 1'b1;
      wait (reg_serving == reg_tickets);
    end else begin
      reg_rst_n = 1'b1;
      wait_reg_cycles(delay);
      reg_access(1'b1, AM_PERIOD, 32'(period_value), result, LOCAL_ACK_LIMIT + (delay < 3 ? 3 - delay : 0), 1'b1);
    end
    config_period = period_value;
    wait_config_applied(ready);
    applied_period = period_value;
    for (int l = 0; l < LANES; l++)
      doubt_close(l, ready, SEARCH, 1'b0);
    check_config_readback();
    wait_locked('1, (2 * period_value + 2) * BEATS + 300);
    wait_codewords(2);
  endtask

  task automatic run_config_reset();
    logic [31:0] held;
    longint ready;
    int value;

    // register map while the core is held in reset
    power_up(1'b1);
    wait_reg_cycles(3);
    reg_expect(INFO, 32'h0000_ffff, {16'h0, 8'(REVISION), 8'(LANES)}, "INFO");
    reg_expect(STATUS, 32'h3, 32'h2, "STATUS in the core reset");
    check_config_readback();
    reg_expect(12'h004, '1, '0, "unmapped");
    reg_expect(12'h0ff, '1, '0, "unmapped");
    reg_expect(12'h105, '1, '0, "unmapped counter");
    reg_expect(12'h107, '1, '0, "unmapped counter");
    reg_expect(12'(COUNTER_BASE + 8*LANES), '1, '0, "counter of no lane");
    reg_expect(12'hfff, '1, '0, "unmapped");
    reg_write_word(INFO, random_word());
    reg_write_word(STATUS, random_word());
    reg_write_word(12'h004, random_word());
    reg_write_word(12'h105, random_word());
    reg_expect(INFO, 32'h0000_ffff, {16'h0, 8'(REVISION), 8'(LANES)}, "INFO after a write");
    reg_expect(12'h004, '1, '0, "unmapped after a write");
    reg_write_word(AM_PERIOD, 0);
    reg_expect(AM_PERIOD, 32'h0000_ffff, 2, "AM_PERIOD written 0");
    reg_write_word(AM_PERIOD, 1);
    reg_expect(AM_PERIOD, 32'h0000_ffff, 2, "AM_PERIOD written 1");
    reg_write_word(AM_PERIOD, 16'hfffe);
    reg_expect(AM_PERIOD, 32'h0000_ffff, 16'hfffe, "AM_PERIOD written 0xfffe");
    reg_write_word(LANE_ENABLE, 0);
    reg_expect(LANE_ENABLE, (32'h1 << LANES) - 1, 0, "LANE_ENABLE written 0");
    reg_write_word(LANE_ENABLE, (32'h1 << LANES) - 1);
    reg_write_word(AM_PERIOD, 5);
    config_period = 5;
    check_config_readback();

    // a counter read held by the core reset returns zero after it
    fork
      reg_read(COUNTER_BASE + 12'(8*3 + CORRECTED_CODEWORDS), held);
    join_none
    wait_reg_cycles(6);
    if (reg_serving == reg_tickets)
      fail("counter read acknowledged while the core is in reset");
    rst_n = 1'b1;
    wait (reg_serving == reg_tickets);
    if (held !== '0)
      fail($sformatf("counter read held through the core reset returned %h", held));
    wait_config_applied(ready);
    applied_period = 5;
    lanes_ready(ready);
    check_config_readback();

    // traffic at the period written during the reset
    pool_correctable();
    lanes_from_pool(0);
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = (l * 13) % 80;
    links_up(0);
    wait_locked('1, 2000);
    wait_codewords(3);
    check_locked_bits("AM_PERIOD written during the core reset");

    // writes while a transfer is open: the core ends with the last, whole
    wait_beat(0, 8, 1'b1);
    for (int l = 0; l < LANES; l++)
      doubt_open(l, cycle, 4, 1'b1, 1'b0);
    reg_write_word(AM_PERIOD, 3);
    reg_write_word(AM_PERIOD, 2);
    reg_write_word(LANE_ENABLE, (32'h1 << LANES) - 1);
    config_period = 2;
    align_far_phase(2);
    wait_config_applied(ready);
    applied_period = 2;
    for (int l = 0; l < LANES; l++)
      doubt_close(l, ready, SEARCH, 1'b0);
    check_config_readback();
    wait_locked('1, 1500);
    wait_codewords(3);

    // register port reset in each cycle of a bundle transfer
    wait_beat(0, 8, 1'b1);
    for (int l = 0; l < LANES; l++)
      doubt_open(l, cycle, 4, 1'b1, 1'b0);
    align_far_phase(RESET_AM_PERIOD);
    reg_write_word(AM_PERIOD, RESET_AM_PERIOD);
    config_period = RESET_AM_PERIOD;
    wait_config_applied(ready);
    applied_period = RESET_AM_PERIOD;
    for (int l = 0; l < LANES; l++)
      doubt_close(l, ready, SEARCH, 1'b0);
    wait_locked('1, 1500);
    for (int step = 0; step < 12; step++) begin
      value = step % 2 == 0 ? 5 : 2;
      for (int l = 0; l < LANES; l++)
        doubt_open(l, cycle, 4, 1'b0, 1'b1);
      reg_write_word(AM_PERIOD, value);
      #(step * 5 * period_ns * 1ns);
      reg_rst_n = 1'b0;
      #(RESET_NS * 1ns);
      reg_rst_n = 1'b1;
      reg_reset_values();
      wait_config_applied(ready);
      for (int l = 0; l < LANES; l++)
        doubt_close(l, ready, SEARCH, 1'b1);
      check_config_readback();
      wait_locked('1, (2 * RESET_AM_PERIOD + 2) * BEATS + 300);
      wait_codewords(2);
      check_locked_bits($sformatf("register port reset %0d core cycles after a write", step * 5));
    end

    // an access in the first cycle after the register port's reset ends, and around it
    access_after_reg_reset(-2, 2);
    access_after_reg_reset(0, 4);
    access_after_reg_reset(1, 2);
    access_after_reg_reset(2, 4);
    access_after_reg_reset(3, 2);
    access_after_reg_reset(0, 4);
    check_locked_bits("config_reset");
    quiesce();
    check_counters("config_reset");
    report_latency();
  endtask

  // A new AM_PERIOD at both ends, written just after a marker has started
  task automatic change_period(int value);
    longint ready;
    step($sformatf("AM_PERIOD to %0d at both ends", value));
    wait_beat(0, 8, 1'b1);
    for (int l = 0; l < LANES; l++)
      if (lane_enabled[l])
        doubt_open(l, cycle, 4, 1'b1, 1'b0);
    reg_write_word(AM_PERIOD, 32'(value));
    config_period = value;
    align_far_phase(value);
    wait_config_applied(ready);
    applied_period = value;
    for (int l = 0; l < LANES; l++)
      if (doubt[l])
        doubt_close(l, ready, SEARCH, 1'b0);
    wait_locked(config_enable, (2 * value + 2) * BEATS + 300);
  endtask

  // Both resets at the minimum length, each starting at its own offset in ns from now
  task automatic both_resets(real core_start_ns, real register_start_ns);
    reg_reset_values();
    fork
      begin
        #(core_start_ns * 1ns);
        rst_n = 1'b0;
        #(RESET_NS * 1ns);
        rst_n = 1'b1;
      end
      begin
        #(register_start_ns * 1ns);
        reg_rst_n = 1'b0;
        #(RESET_NS * 1ns);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // A read held or ended by a core reset returns zero or the count from before the reset.
  function automatic void check_read_across_reset(logic [31:0] value, bit acknowledged, longint low, longint high,
                                                  int l, int n);
    if (acknowledged && value != 0 && (value < low || value > high))
      fail($sformatf("lane %0d counter %0d read across a core reset returned %0d, expected zero or %0d to %0d", l, n,
                     value, low, high));
  endfunction

  // One reset round from a random state: a random marker period, a lane off in some rounds, a random
  // point in the traffic and in both clocks' cycles, and a transfer in flight; then one kind of reset
  // and an access in the first register cycle after it.
  task automatic reset_round(int round);
    int periods [4] = '{2, 3, 4, 5};
    int kind;
    int transfer;
    int period;
    int lane;
    int index;
    int off_lane;
    bit core_hit;
    longint low;
    longint high;
    longint ready;
    logic [31:0] result;
    logic [31:0] held;
    logic [31:0] written;
    bit held_acknowledged;
    logic [LANES-1:0] mask;

    kind = round % 6;
    core_hit = kind != 1;
    period = periods[random_range(0, 3)];
    step($sformatf("reset round %0d, kind %0d, AM_PERIOD %0d", round, kind, period));
    if (period != applied_period)
      change_period(period);
    off_lane = -1;
    if (kind == 0) begin
      off_lane = random_range(1, LANES - 1);
      mask = '1;
      mask[off_lane] = 1'b0;
      set_enable(mask);
    end
    wait_locked(config_enable, (2 * period + 2) * BEATS + 300);
    wait_cycles(random_range(0, 2 * BEATS));
    #(random_range(0, 4999) * 1ps);

    // transfer in flight
    transfer = random_range(0, 2);
    lane = random_range(0, LANES - 1);
    index = random_range(0, COUNTERS - 1);
    low = count_low[lane][index] - count_read[lane][index];
    high = count_high[lane][index] - count_read[lane][index];
    held_acknowledged = 1'b0;
    if (transfer == 1)
      fork
        reg_access(1'b1, AM_PERIOD, 32'(applied_period), written, 0);
      join_none
    else if (transfer == 2)
      fork
        begin
          reg_access(1'b0, COUNTER_BASE + 12'(8*lane + index), '0, held, 0);
          held_acknowledged = reg_acknowledged;
        end
      join_none
    #(random_range(0, 30000) * 1ps);
    high = count_high[lane][index] - count_read[lane][index];

    // resets
    if (kind == 1) begin
      for (int l = 0; l < LANES; l++)
        if (period != RESET_AM_PERIOD)
          doubt_open(l, cycle, 4, 1'b1, 1'b0);
      reg_rst_n = 1'b0;
      reg_reset_values();
      if (period != RESET_AM_PERIOD)
        align_far_phase(RESET_AM_PERIOD);
      #(RESET_NS * 1ns);
      reg_rst_n = 1'b1;
    end else if (kind == 0) begin
      pulse_core_reset(RESET_NS);
    end else begin
      align_far_phase(RESET_AM_PERIOD);
      applied_period = RESET_AM_PERIOD;
      for (int l = 0; l < LANES; l++)
        lane_enabled[l] = 1'b1;
      case (kind)
        2: both_resets(0.0, 0.0);
        3: both_resets(0.0, RESET_NS / 2.0);
        4: both_resets(RESET_NS / 2.0, 0.0);
        default: both_resets(0.0, RESET_NS * 0.75);
      endcase
    end

    // access in the first register cycle after the reset, then a counter read
    reg_access(1'b0, INFO, '0, result, LOCAL_ACK_LIMIT + 3, 1'b1);
    if (result[15:0] !== {8'(REVISION), 8'(LANES)})
      fail($sformatf("INFO read in the first cycle after reset round %0d: %h", round, result));
    if (core_hit) begin
      reg_read(COUNTER_BASE + 12'(8*((lane + 1) % LANES) + LOCK_LOSSES), result);
      if (result !== '0)
        fail($sformatf("LOCK_LOSSES read just after reset round %0d returned %h", round, result));
    end
    wait (reg_serving == reg_tickets);

    // the transfer that was in flight
    if (transfer == 2) begin
      if (core_hit)
        check_read_across_reset(held, held_acknowledged, low, high, lane, index);
      else if (!held_acknowledged)
        count_low[lane][index] = count_read[lane][index];
      else if ($isunknown(held) || held < low || held > high)
        fail($sformatf("lane %0d counter %0d read across a register port reset returned %0d, expected %0d to %0d", lane,
                       index, held, low, high));
      else
        count_read[lane][index] += held;
    end

    // outcome
    wait_config_applied(ready);
    if (kind == 1) begin
      applied_period = RESET_AM_PERIOD;
      for (int l = 0; l < LANES; l++)
        if (doubt[l])
          doubt_close(l, ready, SEARCH, 1'b0);
    end else begin
      lanes_ready(ready);
    end
    check_config_readback();
    wait_locked(config_enable, (2 * applied_period + 2) * BEATS + 300);
    wait_codewords(2);
    check_locked_bits($sformatf("after reset round %0d", round));
    if (off_lane >= 0)
      set_enable('1);
  endtask

  task automatic run_resets();
    logic [31:0] result;
    logic [31:0] held;
    longint ready;
    bring_up();
    pool_correctable();
    lanes_from_pool(0);
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = (l * 17 + 3) % 80;
    links_up(0);
    wait_locked('1, 1500);
    wait_codewords(2);

    // register port reset alone: a counter read open in it is abandoned, the lanes run on
    fork
      read_counter(0, UNCORRECTABLE, 1'b1);
    join_none
    wait_reg_cycles(2);
    reg_rst_n = 1'b0;
    wait (reg_serving == reg_tickets);
    count_low[0][UNCORRECTABLE] = count_read[0][UNCORRECTABLE];
    #(RESET_NS * 1ns);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_reset_values();
    reg_access(1'b0, INFO, '0, result, LOCAL_ACK_LIMIT + 3, 1'b1);
    if (result[7:0] !== 8'(LANES))
      fail($sformatf("INFO read in the first cycle after the register port's reset: %h", result));
    wait_config_applied(ready);
    check_config_readback();
    wait_codewords(3);
    check_locked_bits("after the register port's reset alone");

    // core reset alone in mid-traffic, with a counter read held in it
    wait_cycles(random_range(0, BEATS - 1));
    @(negedge reg_clk);
    rst_n = 1'b0;
    do
      reg_read(STATUS, result);
    while (result[1] !== 1'b1 && cycle < core_release_cycle + 100000);
    if (result[0] !== 1'b0)
      fail("CONFIG_APPLIED high while the core is in reset");
    fork
      reg_read(COUNTER_BASE + 12'(8*2 + MARKERS), held);
    join_none
    wait_reg_cycles(2);
    rst_n = 1'b1;
    wait (reg_serving == reg_tickets);
    if (held !== '0)
      fail($sformatf("counter read held through the core reset returned %h", held));
    reg_read(COUNTER_BASE + 12'(8*4 + LOCK_LOSSES), result);
    if (result !== '0)
      fail($sformatf("counter read just after the core reset returned %h", result));
    wait_config_applied(ready);
    lanes_ready(ready);
    check_config_readback();
    wait_locked('1, 1500);
    wait_codewords(2);

    // the core reset at its minimum length in the first cycle after a transfer
    reg_write_word(LANE_ENABLE, (32'h1 << LANES) - 1);
    pulse_core_reset(RESET_NS);
    reg_read(COUNTER_BASE + 12'(8*6 + MARKERS), result);
    if (result !== '0)
      fail($sformatf("counter read in the first cycle after the core reset returned %h", result));
    wait_config_applied(ready);
    lanes_ready(ready);
    wait_locked('1, 1500);
    wait_codewords(2);

    // both resets together at the minimum length
    wait_cycles(random_range(0, BEATS - 1));
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS * 1ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_reset_values();
    wait_config_applied(ready);
    lanes_ready(ready);
    check_config_readback();
    wait_locked('1, 1500);
    wait_codewords(2);
    check_locked_bits("after both resets");

    // The core leaves reset while the register port stays in it for 1,000 core cycles, longer than a
    // lock takes. No bundle can cross meanwhile, so every lane stays in search and gives no flit.
    wait_cycles(random_range(0, BEATS - 1));
    bundle_held = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS * 1ns);
    rst_n = 1'b1;
    wait_cycles(1000);
    reg_rst_n = 1'b1;
    reg_reset_values();
    bundle_held = 1'b0;
    for (int l = 0; l < LANES; l++)
      if (lane_enabled[l]) begin
        set_lock_state(l, SEARCH);
        search_maybe[l] = cycle;
        search_sure[l] = NEVER;
      end
    wait_config_applied(ready);
    for (int l = 0; l < LANES; l++)
      if (lane_enabled[l])
        search_sure[l] = ready + READY_MARGIN;
    check_config_readback();
    wait_locked('1, 1500);
    wait_codewords(2);
    check_locked_bits("after the register port's reset outlasted the core's");

    // the core reset alone, then a write in the first register cycle after it
    for (int l = 0; l < LANES; l++)
      doubt_open(l, cycle, 4, 1'b1, 1'b0);
    align_far_phase(3);
    pulse_core_reset(RESET_NS);
    reg_write_word(AM_PERIOD, 3);
    config_period = 3;
    wait_config_applied(ready);
    applied_period = 3;
    lanes_ready(ready);
    check_config_readback();
    wait_locked('1, 8 * BEATS + 300);
    wait_codewords(2);
    check_locked_bits("after a write in the first cycle after the core reset");

    // both resets overlapping, each way round
    for (int order = 0; order < 2; order++) begin
      wait_cycles(random_range(0, BEATS - 1));
      for (int l = 0; l < LANES; l++)
        lane_enabled[l] = 1'b1;
      align_far_phase(RESET_AM_PERIOD);
      applied_period = RESET_AM_PERIOD;
      if (order == 0)
        both_resets(0.0, RESET_NS / 2.0);
      else
        both_resets(RESET_NS / 2.0, 0.0);
      reg_access(1'b0, AM_PERIOD, '0, result, LOCAL_ACK_LIMIT + 3, 1'b1);
      if (result[15:0] !== 16'(RESET_AM_PERIOD))
        fail($sformatf("AM_PERIOD read in the first cycle after overlapping resets: %h", result));
      reg_read(COUNTER_BASE + 12'(8*order + MARKERS), result);
      if (result !== '0)
        fail($sformatf("counter read just after overlapping resets returned %h", result));
      wait_config_applied(ready);
      lanes_ready(ready);
      check_config_readback();
      wait_locked('1, 1500);
      wait_codewords(2);
      check_locked_bits($sformatf("after overlapping resets, %s first", order == 0 ? "core" : "register port"));
    end

    // from random states
    for (int round = 0; round < 6; round++)
      reset_round(round);

    early_events();
    quiesce();
    check_counters("resets");
    check_counters_exact("resets");
    report_latency();
  endtask

  // Traffic and every kind of counted event as soon as the lanes allow after a core reset. The far end
  // sends on through the reset at AM_PERIOD 2, with corrected and flagged codewords between the
  // markers, so the lanes lock at the first marker after the bundle and count from there. Each lane
  // then loses its lock a few cycles after it is sure, and locks again.
  task automatic early_events();
    longint ready;
    if (applied_period != 2)
      change_period(2);
    wait_locked('1, 6 * BEATS + 300);
    wait_cycles(random_range(0, BEATS - 1));
    step("core reset before early events");
    rst_n = 1'b0;
    wait_cycles(4);
    pool_correctable();
    for (int k = 0; k < 6; k++)
      pool.push_back(find_flagged(k));
    lanes_from_pool(1);
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = (l * 31 + 11) % 80;
    #(RESET_NS * 1ns);
    rst_n = 1'b1;

    for (int l = 0; l < LANES; l++)
      fork
        automatic int lane = l;
        begin
          do
            @(negedge clk);
          while (lock_state[lane] != LOCKED || early_lock[lane] || doubt[lane]);
          wait_cycles(10 + lane);
          trace(lane, "gap just after the first sure lock");
          gap_request[lane] = 1'b1;
        end
      join_none
    wait_config_applied(ready);
    lanes_ready(ready);
    check_config_readback();
    wait_cycles(20 * BEATS);
    wait_locked('1, 6 * BEATS + 300);
    wait_codewords(4);
    check_locked_bits("after events early after a core reset");
  endtask

  // Lock lost while a good marker's verdict is on its way, at several distances before it
  task automatic run_late_verdicts();
    int distance [8] = '{1, 8, 20, 40, 60, 80, 95, 100};
    bring_up();
    pool_correctable();
    lanes_from_pool(1);
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = (l * 29) % 80;
    links_up(0);
    wait_locked('1, 1500);
    wait_codewords(1);
    for (int l = 0; l < LANES; l++)
      fork
        automatic int lane = l;
        begin
          longint ended;
          do begin
            @(negedge clk);
            ended = verdicts[lane].size() > 0 ? verdicts[lane][verdicts[lane].size() - 1].due - VERDICT_CYCLE : -100;
          end while (cycle - ended > 1);
          wait_cycles(distance[lane % 8] - int'(cycle - ended));
          trace(lane, $sformatf("gap %0d cycles after a marker slot, %0d verdicts pending", cycle - ended,
                                verdicts[lane].size()));
          gap_request[lane] = 1'b1;
        end
      join_none
    wait_codewords(3);
    wait_locked('1, 1500);
    wait_codewords(2);

    // The link drops just after a marker slot and comes back with a marker at once, so the lane is
    // confirming a new lock when the old slot's verdict arrives: a good marker, data, or a flagged codeword.
    for (int l = 0; l < LANES; l++)
      fork
        automatic int lane = l;
        begin
          longint ended;
          int item;
          case (lane % 3)
            0: item = MARKER_ITEM;
            1: item = pool[lane];
            default: item = find_flagged(lane);
          endcase
          wait_slot_end(lane, ended);
          marker_override[lane].push_back(item);
          wait_slot_end(lane, ended);
          set_link(lane, 1'b0);
          wait_cycles(8);
          far_position[lane] = 0;
          set_link(lane, 1'b1);
          trace(lane, $sformatf("link back %0d cycles after a marker slot (%s)", cycle - ended, item_kind[item]));
        end
      join_none
    wait_codewords(3 * applied_period + 2);
    wait_locked('1, 1500);
    wait_codewords(2);
    check_locked_bits("after stale verdicts");

    quiesce();
    check_counters("late_verdicts");
    report_latency();
  endtask

  // Each reset alone, at the minimum length, in each core cycle of a bundle transfer and a counter read
  // that are open together, with an access in the first cycle after it
  task automatic run_reset_crossings();
    logic [31:0] result;
    logic [31:0] held;
    bit held_acknowledged;
    bit finished;
    longint ready;
    longint low;
    longint high;
    int lane;
    int value;
    int steps;
    bring_up();
    pool_correctable();
    lanes_from_pool(1);
    for (int l = 0; l < LANES; l++)
      lane_offset[l] = (l * 23 + 5) % 80;
    links_up(0);
    wait_locked('1, 1500);
    wait_codewords(2);

    // Register port reset, in steps of two core cycles, which puts it at least three times in each
    // register cycle. The bundle carries the values that the reset restores, so every lane keeps its
    // lock, and the read that the reset cuts off is abandoned.
    finished = 1'b0;
    steps = 0;
    for (int k = 0; !finished; k += 2) begin
      lane = (k / 2) % LANES;
      @(negedge reg_clk);
      held_acknowledged = 1'b0;
      fork
        reg_write_word(AM_PERIOD, RESET_AM_PERIOD);
        begin
          read_counter(lane, MARKERS, 1'b1);
          held_acknowledged = reg_acknowledged;
        end
      join_none
      #(k * period_ns * 1ns);
      finished = reg_serving == reg_tickets;
      reg_rst_n = 1'b0;
      reg_reset_values();
      #(RESET_NS * 1ns);
      reg_rst_n = 1'b1;
      read_counter((lane + 1) % LANES, LOCK_LOSSES, 1'b1);
      wait (reg_serving == reg_tickets);
      if (!held_acknowledged)
        count_low[lane][MARKERS] = count_read[lane][MARKERS];
      wait_config_applied(ready);
      check_config_readback();
      steps++;
    end
    check_locked_bits("after register port resets across transfers");
    $display("register port reset swept in %0d steps", steps);

    // Core reset, with lane 0 alone running. Each step writes a new AM_PERIOD, which the core must
    // apply after the reset, and reads a counter that holds at least one count.
    set_enable(LANES'(1));
    for (int l = 1; l < LANES; l++)
      set_link(l, 1'b0);
    finished = 1'b0;
    steps = 0;
    for (int k = 0; !finished; k++) begin
      value = k % 2 == 0 ? 2 : 3;
      while (count_low[0][MARKERS] <= count_read[0][MARKERS])
        @(negedge clk);
      @(negedge reg_clk);
      doubt_open(0, cycle, 4, 1'b1, 1'b0);
      low = count_low[0][MARKERS] - count_read[0][MARKERS];
      held_acknowledged = 1'b0;
      fork
        reg_write_word(AM_PERIOD, value);
        begin
          reg_access(1'b0, COUNTER_BASE + 12'(MARKERS), '0, held, 0);
          held_acknowledged = reg_acknowledged;
        end
      join_none
      config_period = value;
      #(k * period_ns * 1ns);
      finished = reg_serving == reg_tickets;
      high = count_high[0][MARKERS] - count_read[0][MARKERS];
      applied_period = value;
      far_period[0] = value;
      far_position[0] = 0;
      pulse_core_reset(RESET_NS);
      reg_read(COUNTER_BASE + 12'(8 + LOCK_LOSSES), result);
      if (result !== '0)
        fail($sformatf("counter read in the first cycle after a core reset returned %h", result));
      wait (reg_serving == reg_tickets);
      if (finished && (!held_acknowledged || held < low || held > high))
        fail($sformatf("counter read before a core reset returned %0d, expected %0d to %0d", held, low, high));
      else if (!finished)
        check_read_across_reset(held, held_acknowledged, low, high, 0, MARKERS);
      wait_config_applied(ready);
      lanes_ready(ready);
      check_config_readback();
      wait_locked(LANES'(1), (2 * value + 2) * BEATS + 300);
      steps++;
    end
    $display("core reset swept over %0d core cycles", steps);
    wait_codewords(2);
    check_locked_bits("after core resets across transfers");
    quiesce();
    check_counters("reset_crossings");
    report_latency();
  endtask

  // The longest marker period in use: two lanes lock from their first marker, the others are off
  task automatic run_long_period();
    int bound;
    bring_up();
    set_enable(LANES'(3));
    set_period(LONG_PERIOD);
    pool_correctable();
    lanes_from_pool(0);
    lane_offset[0] = 37;
    lane_offset[1] = 0;

    // lane 1's far end puts data where the confirming marker is due, so that lane goes back to search
    marker_override[1].push_back(MARKER_ITEM);
    marker_override[1].push_back(pool[3]);

    // the first marker comes one codeword after the links, clear of the window in which search may start
    far_position[0] = LONG_PERIOD - 1;
    far_position[1] = LONG_PERIOD - 1;

    set_link(0, 1'b1);
    set_link(1, 1'b1);
    bound = (2 * LONG_PERIOD + 1) * BEATS + 4;
    wait_locked(LANES'(1), bound);
    if (lock_cycle[0] + 4 - link_cycle[0] > bound)
      bench_fault($sformatf("lane 0 locked %0d cycles after its first valid beat", lock_cycle[0] + 4 - link_cycle[0]));
    wait_codewords(5);
    check_locked_bits($sformatf("AM_PERIOD %0d", LONG_PERIOD));
    check_config_readback();
    quiesce();
    check_counters("long_period");
    report_latency();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "correctable": run_correctable();
      "uncorrectable": run_uncorrectable();
      "offsets": run_offsets();
      "counters": run_counters();
      "markers": run_markers();
      "lane_enable": run_lane_enable();
      "config_reset": run_config_reset();
      "resets": run_resets();
      "late_verdicts": run_late_verdicts();
      "long_period": run_long_period();
      "reset_crossings": run_reset_crossings();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // watchdog
  real watchdog_us = 60.0;

  always @(negedge reg_clk)
    if ($realtime > watchdog_us * 1000.0) begin
      print_latency_lines();
      $display("BENCH FAIL watchdog: test %s still running after %0.1f us, cycle %0d, at %s", test, watchdog_us, cycle,
               stage);
      $finish;
    end

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lock_state[l] = OFF;
      epoch[l] = 0;
      doubt[l] = 1'b0;
      early_lock[l] = 1'b0;
      ambiguous_marker[l] = 1'b0;
      send_item[l] = -1;
      sequence_count[l] = 0;
      link_up[l] = 1'b0;
      link_active[l] = 1'b0;
      gap_request[l] = 1'b0;
      beat_index[l] = 0;
      previous_beat[l] = '0;
      tail_pending[l] = 1'b0;
      lane_enabled[l] = 1'b1;
      flit_next[l] = -1;
      flit_item[l] = -1;
      header_seen[l] = '0;
      header_cleared[l] = 1'b1;
      header_free_until[l] = 64'h7fff_ffff_ffff_ffff;
      rate_first_start[l] = -1;
      lock_change[l] = 0;
      lock_count[l] = 0;
      drain_wait[l] = 1'b0;
      drain_applied[l] = NEVER;
      stop_slot[l] = -1;
      last_slot_end[l] = -1;
      sequence_mode[l] = 1'b0;
      for (int n = 0; n < COUNTERS; n++) begin
        count_low[l][n] = 0;
        count_high[l][n] = 0;
        count_read[l][n] = 0;
      end
    end
    foreach (latency_by_offset[s])
      latency_by_offset[s] = -1;
    for (int l = 0; l < LANES; l++) begin
      lane_latency_count[l] = 0;
      lane_latency_min[l] = 1 << 30;
      lane_latency_max[l] = -1;
    end
    stream_defaults();
    void'($value$plusargs("test=%s", test));
    if (test == "long_period" || test == "reset_crossings")
      watchdog_us = 120.0;
    verbose = $test$plusargs("verbose");
    load_vectors();
    if (errors == 0)
      run_test(test);
    wait_cycles(4);
    check_counter_probes();
    print_latency_lines();
    if (errors == 0) begin
      $display("test %s: %0d flits checked (%0d flagged), %0d register transfers, %0d cycles", test, flits_total,
               flits_flagged, reg_transfers, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test, errors);
      $display("BENCH FAIL %s", fail_reason);
    end
    $finish;
  end

endmodule
