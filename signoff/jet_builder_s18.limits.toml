# Tolentino-JET jet builder top level, 18-slot derivative: the specification's limits
kind = "block"
kit = "asap7"
cells = 70000                    # ceiling: twice the top's own estimate of about 35,000 cells at SLOTS = 18

[limits]
ir_drop_pct = 2.5                # the top's share of the 3% per rail; the tile keeps 0.5%

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.6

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

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "pv_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "jet_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_i_*"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "ring_o_*"
modes = ["func"]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_event_interval_cycles"
max = 159                        # six chips share the 40 MHz crossing rate

[[goal]]
figure = "interval_over_budget_cycles"
value = "bench_event_interval_cycles - (7 * bench_slots + 32)"
max = 0

[[goal]]
figure = "latency_over_budget_cycles"
value = "bench_latency_max_cycles - (7 * bench_slots + 94)"
max = 0

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_slots"
min = 18
max = 18

[[goal]]
figure = "die_area_um2"
max = 58301                      # outline at the derivative's RTL freeze: 341.118 x 170.910 um, 2 to 1, channels of 10 um
