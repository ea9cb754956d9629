kind = "block"
kit = "asap7"
cells = 52000

[limits]
# 3% at 1.25 times the dense-scene load is 2.4% at that load, 2.0% of it in the top
ir_drop_pct = 0.4

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_128x64 = 1.5

# outline fixed at RTL freeze: 181.764 by 185.76 um, 53% utilization once routed
[[goal]]
figure = "die_area_um2"
max = 33770
