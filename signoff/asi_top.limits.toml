# Trestle-ASI top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.21]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# sample stream from the adjacent channelizer
[[timing.port]]
name = "sample_t*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# peak stream to the host interface across the die
[[timing.port]]
name = "peak_t*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 12.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_4"
load_ff = 10

# every other port, clocks included, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload: one 2,048-cycle pass after another
[[goal]]
figure = "bench_pass_cycles"
max = 2048

# outline at RTL freeze: four partition outlines at 56%, the spine and the channel
[[goal]]
figure = "die_area_um2"
max = 9401000
