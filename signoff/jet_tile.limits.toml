# Tolentino-JET clustering tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                    # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 1.0                # the tile's share of the 3% per rail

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
