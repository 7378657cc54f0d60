# Mask-test engine, long-life grade on IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 29,000 placed cells
cells = 58000

[timing]
max_slew_ns = 1.0

# Main clock, 117.1875 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.533
uncertainty_ns = [0.05, 0.26]

# Ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Ring interface
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Sample interface
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.3]

# Result interface
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 4.3]

# Other ports on clk, such as scan ports while not shifting
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.3]

# Every port while shifting, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Sixteen samples a clock at any hit rate, from the workload run
[[goal]]
figure = "bench_samples_per_clock"
min = 16.0

# Record result within 34 clocks of its last beat, with no queueing
[[goal]]
figure = "bench_result_latency_clocks"
max = 34

# Outline fixed at RTL freeze: die 2,390.40 x 1,602.72 um, 1.5:1, from 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3831142
