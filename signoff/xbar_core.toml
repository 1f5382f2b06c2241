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
workload = "test=workload,seed=1"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# TILES
# The tile is hardened once and placed eight times. Its RTL is among the
# design's files, so it is simulated as RTL. The tile flow writes a view for
# each of the slow, typical and fast corners.
[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile/views/xbar_tile.lef"
gds = "build/xbar_tile/final/xbar_tile.gds"
lib = { slow = "build/xbar_tile/views/xbar_tile_slow.lib", typical = "build/xbar_tile/views/xbar_tile_typical.lib", fast = "build/xbar_tile/views/xbar_tile_fast.lib" }
model = ["rtl/xbar_tile.sv"]

# PORTS OUTSIDE THEIR OWN MODE
# In the functional mode scan_en is held low, so no scan flop or tile takes
# scan_in, and the port is timed only so that no input is left unbounded.
# It gets 0.1 ns outside, about the driving buffer that the port budgets
# assume, instead of the flits' 0.4 ns, so that the rest of the period is
# left to the wire from the west edge to the far tiles. The scan outputs
# keep the flits' budget there. In shift and capture the functional ports
# keep their functional budgets, against the phase that clocks their
# registers.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]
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
