include = "signoff/xbar_core.limits.toml"
design = "designs/xbar_core.json"

[files]
synth = "build/xbar_core/synth/xbar_core.v"
def = "build/xbar_core/final/xbar_core.def"
gds = "build/xbar_core/final/xbar_core.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_core_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xbar_core_capture.sdc"]

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# TILES
# The tile is hardened once and placed eight times. Its RTL is among the
# design's files, so it is simulated as RTL. The tile flow writes slow and
# fast views only, so the typical corner reads the tile by its slow view,
# which makes it slower there than it is.
[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile/views/xbar_tile.lef"
gds = "build/xbar_tile/final/xbar_tile.gds"
lib = { slow = "build/xbar_tile/views/xbar_tile_slow.lib", typical = "build/xbar_tile/views/xbar_tile_slow.lib", fast = "build/xbar_tile/views/xbar_tile_fast.lib" }
model = ["rtl/xbar_tile.sv"]

# PORTS OUTSIDE THEIR OWN MODE
# The scan ports carry no data in the functional mode and are timed there as
# the flits are. In shift and capture the functional ports keep their
# functional budgets, against the phase that clocks their registers.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["in_flit*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["out_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.4]
load_ff = 5.0

[[timing.port]]
name = ["req_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["gnt_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.45]
load_ff = 8.0

[[timing.port]]
name = ["credit_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["apb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# In test mode rst_n is a synchronous input to test_clk, with the scan
# ports' share of the period.
[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped to scan flops after the floorplan and stitched by location after global placement, so the synthesized netlist has no chains; in functional mode scan_en is held low."

# TEST-MODE BENCH
[[extra_bench]]
top = "xbar_core_tb_test"
files = ["tb/xbar_test_mode_tb.sv"]
plusargs = ["+test=test_mode"]
