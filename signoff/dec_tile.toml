# Decoder tile sign-off configuration
include = "signoff/dec_tile.limits.toml"
design = "designs/dec_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/dec_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dec_tile/shift.sdc"]

[files]
synth = "build/dec_tile/synth.v"
def = "build/dec_tile/final.def"
gds = "build/dec_tile/final.gds"

# Port budgets of the tile, which follow the floorplan: beats arrive from the top's aligner register
# over a short wire, and error beats leave for the top's corrector and the north band
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "in_*"
input_pct = [0, 60]

[[timing.port]]
name = ["clock_enable", "rst_n"]
input_pct = [0, 50]

[[timing.port]]
name = ["out_*", "status_*"]
output_pct = [0, 50]

# Scan ports, half the period in both modes (idle in function mode, but timed like every port)
[[timing.port]]
name = "scan_in"
input_pct = [0, 50]

[[timing.port]]
name = "scan_out"
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"
