# Trestle-ASI correlator partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# outline at RTL freeze: cells at scan size and SRAMs at 56% of the core
[[goal]]
figure = "die_area_um2"
max = 1800000
