# Decoder tile settings, by stage of the flow

# Floorplan: the tile's width follows the lane pitch at the top, and its height the cell area
set TILE_WIDTH 67.5
set CORE_UTILIZATION 66
set CORE_MARGIN_X 0.54
set CORE_MARGIN_Y 1.08
set TAPCELL_DISTANCE 25

# Power grid: the straps are the tile's supply pins, under the top's M8 stripes
# Straps of 0.312 um, two steps up the layer's width table, take the top's via stacks with several cuts
# across and carry each strap's share of the tile current from the stack to the middle of the tile.
set PDN_STRAP_LAYERS {M5}
set PDN_STRAP_WIDTH 0.312
set PDN_STRAP_PITCH 5.4

# Placement and routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5
set PLACE_DENSITY 0.72
