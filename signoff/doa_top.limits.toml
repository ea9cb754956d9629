kind = "block"
kit = "asap7"
cells = 34000

[limits]
# 3% at 1.25 times the dense-scene load is 2.4% at that load, 0.4% of it inside the partition
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk_core"
modes = ["func", "angle_off", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "angle_off", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "cube_*"
modes = ["func", "angle_off", "mbist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "point_*"
modes = ["func", "angle_off", "mbist"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "pwr_*"
modes = ["func", "angle_off", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["func", "angle_off", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# tester budget in shift
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_256x32 = 1.0

[[goal]]
figure = "bench_detection_cycles"
max = 768

# outline fixed at RTL freeze: the L's bounding rectangle, 574 by 391.28 um
[[goal]]
figure = "die_area_um2"
max = 224600
