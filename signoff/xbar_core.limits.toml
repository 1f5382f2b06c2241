# Switch core top level: control, port buffers, clock and scan distribution.
kind = "block"
kit = "asap7"
cells = 30000                      # twice the top's estimate of 15,000

[limits]
ir_drop_pct = 1.92                 # 2.4% at 1.25 times full load, checked at full load (2.4 / 1.25)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0                 # crossings and asynchronous inputs settle within one core period

[[timing.clock]]
name = ["clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["test_clk"]
modes = ["func", "shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["shift_phase*"]            # test_clk divided by four, one clock per phase
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["in_flit*"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 5.0

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["gnt_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 8.0

[[timing.port]]
name = ["credit_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rst_n"]                   # in test modes a synchronous input to test_clk from the tester, timed at the pin
modes = ["shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
against = "pin"

[[timing.port]]
name = ["clk", "pclk", "test_clk", "rst_n", "presetn", "test_mode"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

[[goal]]
figure = "bench_port_flits_per_kcycle"   # delivered flits per output per 1000 cycles, uniform load
min = 500

[[goal]]
figure = "die_area_um2"            # eight tiles of 74.304 x 79.92 um and channels of at most 12 um: (8 x 74.304 + 4 x 12) x (79.92 + 2 x 12) = 66,761 um2
max = 66800
