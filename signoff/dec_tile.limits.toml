# Decoder tile: the specification's limits. cells is a ceiling at twice the estimate.
# The tile's port budgets follow the floorplan and stand in the tile's own configuration.

kind = "block"
kit = "asap7"
cells = 86000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.711
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.021]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at RTL freeze: the tile's cells at 66% starting utilization (67.5 x 201.96 um)
[[goal]]
figure = "die_area_um2"
max = 13633
