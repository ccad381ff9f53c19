# rx_module: the hardened partition, placed four times in d2drx
include = "signoff/rx_module.limits.toml"
design = "designs/rx_module.json"

[files]
synth = "build/rx_module/synth.v"
def = "build/rx_module/final.def"
gds = "build/rx_module/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rx_module_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_module_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# port budgets as shares of the clock period, as in constraints/rx_module_ports.sdc
[[timing.port]]
name = "lane_*"
input_pct = [0, 40]

[[timing.port]]
name = "payload_*"
output_pct = [0, 40]

[[timing.port]]
name = "cfg_*"
input_pct = [0, 60]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 75]
output_pct = [0, 75]

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
