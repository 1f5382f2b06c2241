# Crossbar tile: one 64-bit slice, hardened once and placed eight times.
kind = "block"
kit = "asap7"
cells = 56000                      # twice the tile's estimate of 28,000

[limits]
ir_drop_pct = 0.48                 # 0.6% at 1.25 times full load, checked at full load (0.6 / 1.25)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]                     # the tile's shift phase at its clock pin
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"            # outline at 50% utilisation of 2,792.6 um2 synthesized: 74.304 x 79.92 um = 5,938 um2
max = 6000
