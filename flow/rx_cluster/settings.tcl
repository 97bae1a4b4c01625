# Receive cluster top settings, by stage of the flow

# Floorplan: lane columns of one channel and one tile, the register block's strip at the west end
set CHANNEL_WIDTH 10.0
set SRAM_PIN_ESCAPE 8.0
set REGISTER_STRIP_MIN 20.0
set REGISTER_UTILIZATION 25
set CORE_MARGIN 2.16
set MACRO_HALO 1.08
set TAPCELL_DISTANCE 25

# Power grid: M8 and M9 mesh, M5 straps over the top's rows and the SRAMs
set PDN_STRAP_LAYERS {M5 M8 M9}
set M5_STRAP_PITCH 5.4
set M8_STRAP_WIDTH 0.6
set M8_STRAP_PITCH 3.4
set M9_STRAP_WIDTH 2.0
set M9_STRAP_PITCH 8.0
set BUMP_PITCH 40.0
set BUMP_SIZE 16.0

# Placement and routing
set PORT_FENCE_DENSITY 0.6
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set PLACE_DENSITY 0.60
set MIN_CLOCK_LAYER M4
set FILLER_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Scan stitching: chain length in flops, and a tile chain's until the tile's stitching reports it
set SCAN_MAX_LENGTH 1000
set TILE_CHAIN_LENGTH 640

# Pass-through repeaters, two a bit between its stages
set PASS_REPEATER BUFx6f_ASAP7_75t_L

# Clock tree: trunk buffers on a line below the tile row, the lane gates beside their taps
set TRUNK_DEPTH 5.4
set TRUNK_BUFFER BUFx12f_ASAP7_75t_L
set GATE_OFFSET 3.0
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_MAX_SKEW 20
set CTS_CLUSTER_SIZE 24
set CTS_CLUSTER_DIAMETER 40
set CTS_MAX_SINK_SLEW 60

# Repair after the tree, in ps
set SETUP_MARGIN 30
set HOLD_MARGIN 5
set ROUTED_SETUP_MARGIN 5
