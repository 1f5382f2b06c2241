include = "signoff/xbar_tile.limits.toml"
design = "designs/xbar_tile.json"

[files]
synth = "build/xbar_tile/synth/xbar_tile.v"
def = "build/xbar_tile/final/xbar_tile.def"
gds = "build/xbar_tile/final/xbar_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xbar_tile_capture.sdc"]
