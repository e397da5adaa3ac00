# the 1.1 GHz grade of the tile: release 1.3's function laid out anew at 909 ps (doc/spec.rst, section 1.1 GHz grade)
include = "signoff/tile_1100mhz.limits.toml"
name = "tile_1100mhz"
design = "designs/tile_1100mhz.json"

[files]
synth = "build/tile_1100mhz/synth/tct_tile.v"
def = "build/tile_1100mhz/final/tct_tile.def"
gds = "build/tile_1100mhz/final/tct_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_1100mhz/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tile_1100mhz/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_1100mhz/shift.sdc"]

# the top keeps 619 ps of each 909 ps cycle outside the tile's pins
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.619]
output_ns = [0.0, 0.619]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["build/src_1100mhz/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/src_1100mhz/tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"
