include = "signoff/xbar_core.limits.toml"
# The constraint audit of one mode took 56 minutes on the first routed top;
# the default time-outs of a top level end it at 60.
patience = 6
design = "designs/xbar_core.json"

# The final layout's folder; -D final=FOLDER judges a copy kept elsewhere
# while the flow builds the next one.
[vars]
final = "build/xbar_core/final"

[files]
synth = "build/xbar_core/synth/xbar_core.v"
def = "$final/xbar_core.def"
gds = "$final/xbar_core.gds"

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

# In test mode rst_n is a synchronous input to test_clk from the tester,
# timed at the test_clk pin (the limits set the reference).
[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

# SCAN
# The scan flops' SE pins are driven by the retimed scan enable (design
# review DR-5), a register of the shift-clock generator that is low one clk
# cycle after scan_en falls. Functional mode holds scan_en low, so the SE
# pins are low too; the pins are held here because the comparison starts the
# retiming register from any state.
[[inserted]]
hold = { scan_en = 0, "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped to scan flops after the floorplan and stitched by location after global placement, so the synthesized netlist has no chains; in functional mode scan_en is held low."

# TEST-MODE BENCH
[[extra_bench]]
top = "xbar_core_tb_test"
files = ["tb/xbar_test_mode_tb.sv"]
plusargs = ["+test=test_mode"]

# STRUCTURE
# The APB read data has 12 data bits; above them only the ID register
# drives bits, so the bits that are 0 in the ID value are constant 0.
[[allow]]
what = "constant_output"
names = ["apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]",
         "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]",
         "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "Register fields are at most 12 bits wide; bits 12 to 31 carry only the ID value 0x58420001, whose zero bits are constant."

# The registers are word-aligned and at most 12 bits wide (interface
# specification, APB port), so the byte address bits and the upper write data are
# ignored.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
         "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "Word-aligned registers of at most 12 bits: paddr[1:0] and pwdata[31:12] are ignored, as the interface specification states."

# CROSSINGS
# The APB slave hands each access to the clk side by a toggling request and
# back by a toggling acknowledge, each through a two-flop synchroniser
# (design review DR-7).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge"]
reason = "Toggle handshake of an APB access between pclk and clk; each toggle is held until the other side answers."

# The held address, write flag and write data stay still from the access's
# start until its acknowledge is back, and the clk side takes them only on
# the synchronised request toggle.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_address", "u_apb_regs.hold_write", "u_apb_regs.hold_wdata"]
reason = "Held by the APB side for the whole access; the configuration registers and read data load them only on the synchronised request."

# The read data stays still from the clk side's answer until the next
# request, and the APB side loads it only once the synchronised
# acknowledge matches its request.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_data"]
reason = "Loaded on the clk side before the acknowledge toggles; read_hold takes it only after the synchronised acknowledge arrives."

# Resets assert asynchronously and are released through two-flop reset
# synchronisers, one for each clock that they reach. In the test modes rst_n
# is an input timed to test_clk, so its entry holds in the functional mode
# only; presetn stays asynchronous in every mode. Into clk presetn passes a
# plain two-flop synchroniser for its assertion as well as its release,
# because the flops that it resets there keep running while it asserts.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Asynchronous assertion, release through the core's reset synchroniser and the shift-clock generator's."

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "Into pclk: asynchronous assertion, release through a reset synchroniser. Into clk: assertion and release both through a two-flop synchroniser, since the configuration copy and the crossing's acknowledge keep running while presetn asserts and take it as a synchronous reset."

# The functional mode cuts every path from scan_in (see its SDC), so the
# check takes the ports as asynchronous. The top's own chains start at scan
# flops, which it does not judge; the tiles' chains start at the tiles'
# scan_in pins, whose flops it cannot see. Those tiles take scan_in only
# with their scan enable high, which is the retimed scan_en gated with
# test_mode, held low in this mode.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "Scan inputs of the tiles' chains; in the functional mode the tiles' scan enables are held low, so no tile flop takes scan_in."
