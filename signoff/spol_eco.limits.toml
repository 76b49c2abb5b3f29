# the limits of spol, unchanged, for the metal-only change made on its routed database
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                 # twice the estimate of 20,000

[limits]
ir_drop_pct = 1.0             # of the 3% per rail, 1.0 at the top and 2.0 inside each partition

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "stokes_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "fe_*"
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "ring_rx*"
modes = ["func"]
input_ns = [0.0, 12.8]

[[timing.port]]
name = "ring_tx*"
modes = ["func"]
output_ns = [0.0, 12.8]

[[goal]]
figure = "bench_bins_per_cycle"
min = 1.0

# outline frozen at RTL freeze: 3,295.68 x 2,060.10 um, 1.6:1, from the partition at 62%
[[goal]]
figure = "die_area_um2"
max = 6789440
