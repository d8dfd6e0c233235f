kind = "block"
kit = "asap7"
cells = 47000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 2.0, fakeram_256x64 = 3.0 }

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# PORT BUDGETS

[[timing.port]]
name = ["req0_*", "req1_*", "rel_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["lnk*", "crd*", "rsp*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_intake_per_cycle"
min = 2.0

[[goal]]
figure = "bench_park_intake_per_cycle"
min = 1.0

[[goal]]
figure = "bench_steady_park_intake_per_cycle"
min = 1.0

[[goal]]
figure = "bench_release_loop_cycles"
max = 7

[[goal]]
figure = "bench_empty_issue_cycles"
max = 6

# OUTLINE
# The die of release 1.0, 134.784 x 215.730 um at 48% placed utilization, is
# the largest outline allowed. The outline follows the placed area at 48%, so a
# design with fewer cells may take a smaller one; the floorplan check holds the
# utilization.

[[goal]]
figure = "die_area_um2"
max = 29350
