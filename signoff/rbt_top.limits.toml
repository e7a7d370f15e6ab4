kind = "block"
kit = "asap7"
# Planned size corrected at the first synthesis of the whole top: about
# 120,000 cells (scheduling table, lane tag copies, leaf queues, crossbar).
cells = 240000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 4.0
fakeram7_64x256 = 4.0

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

[[timing.port]]
name = "ray_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tmax_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "leaf_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_node_tests_per_kcycle"
min = 4000

[[goal]]
figure = "bench_random_node_tests_per_kcycle"

# Node loop: at most 6 cycles from a result to the same ray's next node at a
# tile without contention, so 16 + 6 cycles a visit. The bench prints
# node_visit_cycles as the longest mean visit of one ray alone, every treelet
# resident, over runs of at least eight consecutive visits on the descend
# path, on the pop path and at stack depth 8.
[[goal]]
figure = "bench_max_node_visit_cycles"
max = 22

# Outline: two tile columns of 84.996 x 153.36 um, channels of at most 12 um
# and a spine of at most 140 um.
[[goal]]
figure = "die_area_um2"
max = 233000
