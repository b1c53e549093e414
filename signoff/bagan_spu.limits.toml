# Bagan-SPU top level: the specification's limits
# Planned size: about 16,000 synthesized cells besides the tiles, corrected at the first synthesis
kind = "block"
kit = "asap7"
cells = 32000

# Core clock, 1.40 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.0215]

# Fabric clock, 500 MHz
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan shift, 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Input stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Output stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]

# AHB-Lite slave
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Static drop: 2.5% per rail, 2.0% of it at this level and 0.5% inside a tile
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated macro power: 3.5 mW per line pool, 1.5 mW per coefficient bank
[power]
macro_mw = { fakeram_256x128 = 3.5, fakeram7_64x256 = 1.5 }

# A 2,048-pixel input row takes at most 1,032 cycles
[[goal]]
figure = "bench_row_cycles"
max = 1032

# Outline fixed at RTL freeze: at most the frozen die area
[[goal]]
figure = "die_area_um2"
max = 68136

# Outline about 1.6 wide to 1 tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
