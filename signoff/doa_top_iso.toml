include = "signoff/doa_top.limits.toml"
name = "doa_top-iso"
# the RTL with eco/link_isolation.patch applied (make synth-iso)
design = "build/eco_iso/src/design.json"
patience = 4

[vars]
# release 1.0's final top database (make eco-top)
release = "build/flow/doa_top/results/asap7/doa_top/eco"
# release 1.1's ECO stage on it (make eco-iso)
results = "build/flow/doa_top/results/asap7/doa_top/iso"
# the partition's ECO stage, with its views (make abstract-angle-eco)
angle = "build/flow/doa_angle/results/asap7/doa_angle/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO adds the three links' isolation registers, a test-mode gate for
# each link and the buffers that carry the isolation request to the new
# registers, and removes the shared gate with the repeaters that no longer
# drive anything. The frozen check counts a removed cell against the kept
# placement and a new flop against the kept clock tree; a new cell that is not
# a clock sink changes neither, and the goals below count the added cells.
# Nothing else may move, and the new registers are the only new clock sinks.
[frozen]
start = "$release/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["link[1].u_link.isolate_q*", "link[2].u_link.isolate_q*", "link[3].u_link.isolate_q*",
    "place7084", "wire7295", "wire7296", "wire7327", "wire7328", "wire7329", "wire7330", "wire7331", "wire7332",
    "wire7333", "feed_tree_7_*", "_32805_"]
reason = "the ECO adds one isolation register for each of links 1 to 3, clocked from a leaf of the clk_core register tree beside it, the only new clock sinks; it removes the shared test-mode gate _32805_ and the 18 repeaters of the old trees (place7084, wire7295 to wire7333, feed_tree_7_0 to feed_tree_7_7) that drive nothing once each link has its own register and gate"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_removed"
max = 19

[[mode]]
name = "func"
sdc = ["constraints/doa_top/func.sdc"]

[[mode]]
name = "angle_off"
sdc = ["constraints/doa_top/angle_off.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/doa_top/scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/doa_top/mbist.sdc"]

# The macros are read from copies without power groups (make macro-libs), so
# each counts its specified power once (review finding R11).
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/macro_libs/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/macro_libs/fakeram7_256x32.lib" }
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/macro_libs/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/macro_libs/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "doa_angle"
lef = "$angle/doa_angle.lef"
gds = "$angle/6_final.gds"
lib = { slow = "$angle/doa_angle_slow.lib", fast = "$angle/doa_angle_fast.lib", typical = "$angle/doa_angle_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset inputs, each released through its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched after synthesis"

[power]
workload = "test=workload"
# the dense-scene frame only, ahead of the BIST, stall and power cycles of the run
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level_reg", "u_reg_port.done_level_reg"]
reason = "four-phase request and done levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.address_reg", "u_reg_port.write_data_reg", "u_reg_port.write_reg", "u_reg_port.read_data_reg"]
reason = "held stable while the request or done level that qualifies them is high, and captured after its synchronizer"

# scan and test ports outside scan mode
[[timing.port]]
name = "scan_en"
modes = ["func", "angle_off", "mbist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
modes = ["func", "angle_off", "mbist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "angle_off", "mbist"]
input_ns = [0.0, 0.0]

# the top's own chain outputs follow their last flops outside test mode
[[timing.port]]
name = "scan_out*"
modes = ["func", "angle_off", "mbist"]
output_ns = [0.0, 0.1]
