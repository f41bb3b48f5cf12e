# tianguan-ccc sign-off: the implementation's part; the limits come from the specification
include = ["signoff/tianguan_ccc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/tianguan_ccc.v"
def = "build/eco/tianguan_ccc.def"
gds = "build/eco/tianguan_ccc.gds"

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
# Input bits that the interface reserves (Interface, Words and Register map)
[[allow]]
what = "unread_input"
names = [
  "bin0_data[104]", "bin0_data[105]", "bin0_data[106]", "bin0_data[107]", "bin0_data[108]", "bin0_data[109]", "bin0_data[110]", "bin0_data[111]",
  "bin0_data[112]", "bin0_data[113]", "bin0_data[114]", "bin0_data[115]", "bin0_data[116]", "bin0_data[117]", "bin0_data[118]", "bin0_data[119]",
  "bin0_data[120]", "bin0_data[121]", "bin0_data[122]", "bin0_data[123]", "bin0_data[124]", "bin0_data[125]", "bin0_data[126]", "bin0_data[127]",
  "bin0_data[224]", "bin0_data[225]", "bin0_data[226]", "bin0_data[227]", "bin0_data[228]", "bin0_data[229]", "bin0_data[230]", "bin0_data[231]",
  "bin0_data[232]", "bin0_data[233]", "bin0_data[234]", "bin0_data[235]", "bin0_data[236]", "bin0_data[237]", "bin0_data[238]", "bin0_data[239]",
  "bin0_data[240]", "bin0_data[241]", "bin0_data[242]", "bin0_data[243]", "bin0_data[244]", "bin0_data[245]", "bin0_data[246]", "bin0_data[247]",
  "bin0_data[248]", "bin0_data[249]", "bin0_data[250]", "bin0_data[251]", "bin0_data[252]", "bin0_data[253]", "bin0_data[254]", "bin0_data[255]",
  "bin0_data[352]", "bin0_data[353]", "bin0_data[354]", "bin0_data[355]", "bin0_data[356]", "bin0_data[357]", "bin0_data[358]", "bin0_data[359]",
  "bin0_data[360]", "bin0_data[361]", "bin0_data[362]", "bin0_data[363]", "bin0_data[364]", "bin0_data[365]", "bin0_data[366]", "bin0_data[367]",
  "bin0_data[368]", "bin0_data[369]", "bin0_data[370]", "bin0_data[371]", "bin0_data[372]", "bin0_data[373]", "bin0_data[374]", "bin0_data[375]",
  "bin0_data[376]", "bin0_data[377]", "bin0_data[378]", "bin0_data[379]", "bin0_data[380]", "bin0_data[381]", "bin0_data[382]", "bin0_data[383]",
  "bin1_data[104]", "bin1_data[105]", "bin1_data[106]", "bin1_data[107]", "bin1_data[108]", "bin1_data[109]", "bin1_data[110]", "bin1_data[111]",
  "bin1_data[112]", "bin1_data[113]", "bin1_data[114]", "bin1_data[115]", "bin1_data[116]", "bin1_data[117]", "bin1_data[118]", "bin1_data[119]",
  "bin1_data[120]", "bin1_data[121]", "bin1_data[122]", "bin1_data[123]", "bin1_data[124]", "bin1_data[125]", "bin1_data[126]", "bin1_data[127]",
  "bin1_data[224]", "bin1_data[225]", "bin1_data[226]", "bin1_data[227]", "bin1_data[228]", "bin1_data[229]", "bin1_data[230]", "bin1_data[231]",
  "bin1_data[232]", "bin1_data[233]", "bin1_data[234]", "bin1_data[235]", "bin1_data[236]", "bin1_data[237]", "bin1_data[238]", "bin1_data[239]",
  "bin1_data[240]", "bin1_data[241]", "bin1_data[242]", "bin1_data[243]", "bin1_data[244]", "bin1_data[245]", "bin1_data[246]", "bin1_data[247]",
  "bin1_data[248]", "bin1_data[249]", "bin1_data[250]", "bin1_data[251]", "bin1_data[252]", "bin1_data[253]", "bin1_data[254]", "bin1_data[255]",
  "bin1_data[352]", "bin1_data[353]", "bin1_data[354]", "bin1_data[355]", "bin1_data[356]", "bin1_data[357]", "bin1_data[358]", "bin1_data[359]",
  "bin1_data[360]", "bin1_data[361]", "bin1_data[362]", "bin1_data[363]", "bin1_data[364]", "bin1_data[365]", "bin1_data[366]", "bin1_data[367]",
  "bin1_data[368]", "bin1_data[369]", "bin1_data[370]", "bin1_data[371]", "bin1_data[372]", "bin1_data[373]", "bin1_data[374]", "bin1_data[375]",
  "bin1_data[376]", "bin1_data[377]", "bin1_data[378]", "bin1_data[379]", "bin1_data[380]", "bin1_data[381]", "bin1_data[382]", "bin1_data[383]",
]
reason = "reserved bits of the bin words: bits 127:104 of a beat's first word and 127:96 of the other two carry no energy and no tag"

[[allow]]
what = "unread_input"
names = [
  "trk_data[28]", "trk_data[29]", "trk_data[30]", "trk_data[31]", "trk_data[32]", "trk_data[33]", "trk_data[34]", "trk_data[35]",
  "trk_data[36]", "trk_data[37]", "trk_data[38]", "trk_data[39]", "trk_data[40]", "trk_data[41]", "trk_data[42]", "trk_data[43]",
  "trk_data[44]", "trk_data[45]", "trk_data[46]", "trk_data[47]", "trk_data[48]", "trk_data[49]", "trk_data[50]", "trk_data[51]",
  "trk_data[52]", "trk_data[53]", "trk_data[54]", "trk_data[55]", "trk_data[56]", "trk_data[57]", "trk_data[58]", "trk_data[59]",
  "trk_data[60]", "trk_data[61]", "trk_data[62]", "trk_data[63]",
]
reason = "track word bits 63:28 are ignored by the interface"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "the widest register, a window mask row, has 25 bits, so write data bits 31:25 are ignored"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data"]
to = ["u_config_regs.*"]
reason = "request word, held by the register port from the reg_clk edge before request rises until the request ends; the core captures it, and decides config_pending from it, only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.read_data"]
to = ["u_reg_port.*"]
reason = "read data, loaded before done rises and held while done is high, and the register port loads it only at the rise of its synchronized done; this holds only without a core reset alone, which clears read data and done within two core edges whatever the register port has sampled, so a read that meets one can be acknowledged with 0 (Integration, \"Register port repair\")"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
to = ["u_config_regs.*"]
reason = "register request, two-flop synchronizer into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.done"]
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
