# Bagan-SPU tile: the specification's limits
# Planned size: about 13,000 synthesized cells at 5x5 support, corrected at the first synthesis
kind = "block"
kit = "asap7"
cells = 26000

# Core clock, 1.40 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.0215]

# Scan shift, 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Static drop: 0.5% of the 2.5% per rail is spent inside a tile
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline fixed at RTL freeze: 54.918 x 71.010 um, 68% at the start
[[goal]]
figure = "die_area_um2"
max = 3900
