include = "signoff/doa_angle.limits.toml"
design = "designs/doa_angle.json"

[vars]
base = "build/flow/doa_angle/results/asap7/doa_angle/base"
# the ECO stage's results (make eco-angle)
results = "build/flow/doa_angle/results/asap7/doa_angle/eco"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/doa_angle/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/doa_angle/scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/doa_angle/mbist.sdc"]

# The macros are read from copies without power groups (make macro-libs), so
# each counts its specified power once (review finding R11).
[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/macro_libs/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/macro_libs/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/macro_libs/fakeram7_256x32.lib" }
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/macro_libs/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched after synthesis"

[power]
workload = "test=workload"
# three dense-scene frames back to back, from the last beat of row 7 to the last beat, between the BIST run and the ranking frame
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# port budgets of the partition, derived in the floorplan chapter
[[timing.port]]
name = "scan_en"
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "constant_output"
names = ["pk_power[31]"]
reason = "the peak power is the sum of two squares of at most 32768, below 2^31, so the top bit of the 32-bit port is always 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "part of the partition's declared test interface; the partition holds no clock gate or test logic that reads it, since its clocks are gated in the top"
