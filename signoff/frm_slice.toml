# The power workload is the peak of two runs, chosen by power_run: "traffic" or "mbist".
include = ["signoff/frm_slice.limits.toml", "signoff/power_$power_run.toml"]
design = "designs/frm_slice.json"

[files]
synth = "build/frm_slice/synth.v"
odb = "build/frm_slice/final.odb"
# The slice is judged on the GDS that the top merges, whose via cells carry the slice's name.
gds = "build/frm_slice/views/frm_slice.gds"

# PORT BUDGETS
# The top's wire budget in constraints/frm_slice_flow.sdc gives each figure: top flop clock-to-output 60 ps
# or setup 30 ps, 0.6 ps per um of buffered wire at SS, 40 ps between the levels' trees.
[[timing.port]]
name = ["desc_valid", "desc_op", "desc_data*"]
input_ns = [0.0, 0.136]           # port register under the slice, 60 um

[[timing.port]]
name = ["desc_ready", "tnt_*"]
output_ns = [0.0, 0.106]          # port register and tenant unit beside the slice, 60 um

[[timing.port]]
name = ["evt_*"]
input_ns = [0.0, 0.190]           # merge at the north centre, 150 um
output_ns = [0.0, 0.160]

[[timing.port]]
name = ["rst_n", "cfg_*", "mbist_*"]
input_ns = [0.0, 0.280]           # from the west strip, 300 um
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["scan_mode", "scan_en", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.556]           # 40% of the period at the top's pin, then 300 um
output_ns = [0.0, 0.556]

[[timing.port]]
name = ["scan_mode", "scan_en", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.220]
output_ns = [0.0, 4.220]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.532]           # lockup latch at the slice edge, open from the falling edge

[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.112]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/frm_slice_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/frm_slice_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frm_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/frm_slice_capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The bench runs the slice inside the top, whose memories need our models too.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched at placement and tied low in the RTL"

[[allow]]
what = "latch"
names = ["*scan_lockup*"]
reason = "lockup latches (DLLx1) where a scan chain crosses clock trees"

[[allow]]
what = "unread_input"
names = ["desc_data[126]", "desc_data[127]", "scan_mode"]
reason = "the kind bits are decided at the top, which passes kind 0 only and marks operations by desc_op; scan_mode is declared so that the slice's ports match the top's scan plan, and nothing inside the slice depends on it"

[vars]
power_run = "traffic"
