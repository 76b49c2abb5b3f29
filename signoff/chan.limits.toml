kind = "block"
kit = "ihp-sg13g2"
cells = 58000                 # twice the estimate of 29,000

[limits]
ir_drop_pct = 2.0             # of the 3% per rail, 2.0 inside the partition and 1.0 at the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 32.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# partition outline of release 1.2, frozen since: 992.64 x 1,001.70 um, 62% utilization
[[goal]]
figure = "die_area_um2"
max = 994330
