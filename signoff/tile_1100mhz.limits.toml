kind = "block"
kit = "asap7"
# the 1.1 GHz speed grade of the tile: release 1.3's function, the same outline and the same targets, with
# the core clock at 909 ps in the functional and memory test modes
# the size check allows 1.5 times cells, so synthesis is held to 54,000 cells, twice the
# specification's estimate of 27,000 for the tile
cells = 36000

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.909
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

# the specification's macro power at 1.0 GHz, scaled with the clock to 1.1 GHz
[power]
macro_mw.fakeram_256x64 = 4.4
macro_mw.fakeram_256x128 = 7.7

# the grade drops into the same place on the die: the outline of the 1.0 GHz tile, 159.408 x 159.84 um
[[goal]]
figure = "die_area_um2"
max = 25480
