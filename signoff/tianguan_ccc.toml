# tianguan-ccc sign-off: the implementation's part; the limits come from the specification
include = ["signoff/tianguan_ccc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/tianguan_ccc.v"
def = "build/final/tianguan_ccc.def"
gds = "build/final/tianguan_ccc.gds"

# macros: kit views, our own simulation models with the LEF's pins
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan inputs in functional mode reach only the scan muxes, which scan_en holds on their
# functional input; the budget is the test ports' share of the core clock.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 50]

# scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; functional mode holds scan_en and test_mode low"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.*"]
to = ["u_config_regs.*"]
reason = "register request, two-flop synchronizer into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.*"]
to = ["u_reg_port.*"]
reason = "register done flag, two-flop synchronizer into the register port"

[power]
mode = "func"
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# The bump feed points follow the die, so the power grid step writes them and this copy must
# equal the one it built.
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/floorplan/power_sources.toml"
