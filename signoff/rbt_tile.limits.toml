kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_node_tests_per_kcycle"
min = 500

# Outline at 60% utilization of the frozen RTL's 7,607 um2 of cells,
# about 1.8:1 (84.996 x 153.36 um die).
[[goal]]
figure = "die_area_um2"
max = 13100
