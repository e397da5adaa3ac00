kind = "block"
kit = "asap7"
# the size check allows 1.5 times cells, so synthesis is held to 54,000 cells, twice the
# specification's estimate of 27,000 for the tile
cells = 36000

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 7.0

# outline frozen with the rtl: 159.408 x 159.84 um, the core at the specification's 54% utilization
[[goal]]
figure = "die_area_um2"
max = 25480
