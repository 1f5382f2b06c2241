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

# PORT BUDGETS
# The time outside the tile, from the mean clock arrival at its registers.
[[timing.port]]
name = ["in_flit*"]
modes = ["func"]
input_ns = [0.0, 0.45]             # 0.40 outside the core, 0.05 for the top's port buffer and wire
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["out_flit*"]
modes = ["func"]
output_ns = [0.0, 0.45]            # as in_flit
load_ff = 3.0

[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.40]             # the top's command registers to the farthest tile
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]             # no data in this mode, bounded as the flits
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]              # 4.0 at the core's pins, 0.5 from the west edge to the tile
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["in_flit*", "ctl_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]              # phase 0 at the top, up to 7.5 ns before the tile's phase
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["out_flit*"]
modes = ["shift", "capture"]
output_ns = [0.0, 8.0]
load_ff = 3.0

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.0, 5.0]              # half of the phase for the top's retimed copy to reach the tile
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["test_mode"]
modes = ["capture"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops are swapped to scan flops after the floorplan and stitched into chains after global placement, so the synthesised netlist has neither. In functional mode scan_en is held low."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The interface gives the tile a static test_mode input, but the tile needs no logic for it: in test mode the top level switches the tile's clock to its shift phase."
