# Receive cluster top: the specification's limits. cells is a ceiling at twice the 12-lane estimate.

kind = "block"
kit = "asap7"
cells = 136000

[timing]
max_delay_ns = 0.711

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.711
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.021]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "flit_*"
modes = ["func"]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "pass_in"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "pass_out"
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 3.0 }

[[goal]]
figure = "bench_cycles_per_codeword"
max = 68

[[goal]]
figure = "bench_max_decode_latency_cycles"
max = 44

[[goal]]
figure = "decode_latency_spread_cycles"
value = "bench_max_decode_latency_cycles - bench_min_decode_latency_cycles"
max = 0

[[goal]]
figure = "bench_min_pass_latency_cycles"
min = 2

[[goal]]
figure = "bench_max_pass_latency_cycles"
max = 2

# Outline at RTL freeze: 2:1, from the tiles' 66% starting utilization, the bands beside the tile row
# and channels of at most 12 um (657.072 x 328.590 um)
[[goal]]
figure = "die_area_um2"
max = 215908
