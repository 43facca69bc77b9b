# Himlung-RTP top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # ceiling: twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 0.96                 # 1.2% share of the 2% budget, at 1.25 times the workload's power

[timing]
max_delay_ns = 7.27                # bound on any crossing or asynchronous input: one core clock period

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "hit_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.73]
output_ns = [0.0, 4.73]

[[timing.port]]
name = "seed_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "result_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "*"
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "pair_rate_vs_plan"
value = "bench_pairs_per_kcycle * 48 / (4000 * bench_solver_multipliers)"
min = 0.98

[[goal]]
figure = "random_pair_rate_vs_plan"  # recorded only: random events, whose uneven split over the partitions bounds the rate
value = "bench_random_pairs_per_kcycle * 48 / (4000 * bench_solver_multipliers)"

[[goal]]
figure = "bench_solver_multipliers"
min = 4
max = 8

[[goal]]
figure = "chip_pairs_per_us"
value = "bench_pairs_per_kcycle * 0.1375"

[[goal]]
figure = "die_area_um2"             # outline from 52% of the top's own area and four partitions at 54%: 12.35 mm2, 2% either way
min = 12.1e6
max = 12.6e6
