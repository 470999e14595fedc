# mtb_core: the hash-core partition, hardened once and placed six times
kind = "block"
kit = "asap7"
cells = 104000                 # twice the estimate of 52,000 cells with two lanes

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop; the top has 2.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_128x64 = 4.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: 195.858 x 119.880 um, 62% of the rows that the memories leave
[[goal]]
figure = "die_area_um2"
max = 23480
