# Receive cluster sign-off configuration
include = ["signoff/rx_cluster.limits.toml", "build/rx_cluster/power_sources.toml"]
design = "designs/rx_cluster.json"

# Each mode's timing audit of the top is one single-threaded timer session of about an hour on this
# machine (function mode 59 minutes in run signoff-run8, shift mode over the 60 minutes that the default
# allowed), so every time-out is taken eight times over.
patience = 8

[[mode]]
name = "func"
sdc = ["constraints/rx_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_cluster/shift.sdc"]

[files]
synth = "build/rx_cluster/synth.v"
def = "build/rx_cluster/final.def"
gds = "build/rx_cluster/final.gds"

# Scan ports are idle in function mode, but timed like every port: the inputs, which run straight to
# the tiles, at a twentieth of their clock's period and the outputs at a tenth
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_pct = [0, 5]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_pct = [0, 10]

# Macros: the decoder tile, hardened at its own level, and the codeword buffer SRAM
[[macro]]
name = "dec_tile"
lef = "build/dec_tile/routed/dec_tile.lef"
gds = "build/dec_tile/final.gds"
lib = { slow = "build/dec_tile/routed/dec_tile_slow.lib", typical = "build/dec_tile/routed/dec_tile_typical.lib", fast = "build/dec_tile/routed/dec_tile_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each taken by a two-flop synchronizer in its own domain"

# Register port handshake, reg_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request*", "u_regs.read_request*", "u_reg_reset.u_stage2"]
reason = "request levels and the register port's reset, each into a two-flop synchronizer of the core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_am_period*", "u_regs.config_lane_enable*", "u_regs.read_lane*", "u_regs.read_index*"]
reason = "configuration bundle and read request fields, held while their request is up and taken only once the request has passed its synchronizer"

# Register port handshake, clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_acknowledge*", "u_reader.read_acknowledge*", "u_core_reset.u_stage2", "lane*.u_front.u_lock.locked_q*"]
reason = "acknowledge levels, the core's reset and each lane's lock status, each into a two-flop synchronizer of the register block"

[[crossing]]
scheme = "qualified"
from = ["u_reader.read_data*"]
reason = "read data, held while the read acknowledge is up and taken only once the acknowledge has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# The register port's data bus is 32 bits wide, and no register uses its upper half
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has fields in bits 31 to 16; the port keeps the bus width of the switch's register network"

# Bit 17 of the corrected-codeword counter stuck at 0 (mutant 18 of run signoff-run12). The top's bench
# would need 131,072 codewords to reach that bit, so the unit bench, which preloads the counters, has
# to catch it.
[[fault]]
patch = "tests/faults/counter_bit17_stuck.patch"
command = "make counter-test"
says = "FAIL lane_counters_tb"
