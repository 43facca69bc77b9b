# Himlung-RTP partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 84000                      # ceiling: twice the partition's corrected estimate of 42,000 (17,000 first planned)

[limits]
ir_drop_pct = 0.64                 # 0.8% share of the 2% budget, at 1.25 times the workload's power

[timing]
max_delay_ns = 7.27                # bound on any asynchronous input: one core clock period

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
name = "*"
uncertainty_ns = [0.05, 0.22]

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"             # outline from 54% utilization: 2.61 mm2, 2% either way
min = 2.55e6
max = 2.66e6
