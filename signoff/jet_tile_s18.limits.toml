# Tolentino-JET clustering tile, 18-slot derivative: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                    # ceiling: twice the tile's estimate of about 12,000 cells at SLOTS = 18

[limits]
ir_drop_pct = 0.5                # the tile's share of the 3% per rail; the top takes 2.5%

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "bench_merge_iteration_cycles"
max = 7

[[goal]]
figure = "bench_slots"
min = 18
max = 18

[[goal]]
figure = "die_area_um2"
max = 3415                       # outline at the derivative's RTL freeze: 75.276 x 45.360 um, 58% starting utilization
