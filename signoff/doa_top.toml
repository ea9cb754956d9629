include = "signoff/doa_top.limits.toml"
design = "design.json"
patience = 4

[vars]
base = "build/flow/doa_top/results/asap7/doa_top/base"
# the ECO stage's results (make eco-top)
results = "build/flow/doa_top/results/asap7/doa_top/eco"
# the partition's ECO stage, with its views (make abstract-angle-eco)
angle = "build/flow/doa_angle/results/asap7/doa_angle/eco"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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
# three dense-scene frames back to back, from the last beat of row 7 to the last beat, between the BIST run and the ranking frame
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
