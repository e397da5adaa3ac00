# the tile of the cluster's one layout, signed off at the 1.0 GHz core clock; the layout was made at 909 ps for the
# 1.1 GHz grade (doc/spec.rst, section 1.1 GHz grade)
include = "signoff/tile.limits.toml"
name = "tile_1000mhz"
design = "designs/tile_1000mhz.json"

[files]
synth = "build/tile_1100mhz/synth/tct_tile.v"
def = "build/tile_1100mhz/final/tct_tile.def"
gds = "build/tile_1100mhz/final/tct_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tile/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile/shift.sdc"]

# the top keeps 650 ps of each cycle outside the tile's pins
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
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
