# Tolentino-JET clustering tile, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000                    # ceiling: twice the tile's 10,573 cells synthesised at RTL freeze (SLOTS = 16)

[limits]
ir_drop_pct = 0.5                # the tile's share of the 3% per rail; the top takes 2.5%

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                # 1.2 GHz grade (1.06 GHz grade: 0.943)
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
figure = "die_area_um2"
max = 3123                       # outline at RTL freeze: 72.738 x 42.930 um, 58% starting utilization
