kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "fold"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "fold", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "creq*"
modes = ["func", "fold"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "crsp*"
modes = ["func", "fold"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "l2_*"
modes = ["func", "fold"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["func", "fold"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_requests_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_update_latency_cycles"
max = 7
