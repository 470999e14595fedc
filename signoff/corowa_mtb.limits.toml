# corowa_mtb: the top level, with six mtb_core partitions
kind = "block"
kit = "asap7"
cells = 40000                  # twice the estimate of 20,000 cells at the top

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop; the partition has 1.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core", "clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# row stream: the LDE engine abuts
[[timing.port]]
name = ["row_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# node stream: the proof memory is across the die
[[timing.port]]
name = ["node_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[goal]]
figure = "bench_cycles_per_permutation"
max = 36

# outline at RTL freeze: 1,315.170 x 170.100 um, six partitions at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 223720
