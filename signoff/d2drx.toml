# d2drx: the spine and top level, with four copies of rx_module
include = "signoff/d2drx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/d2drx/synth.v"
def = "build/d2drx/final.def"
gds = "build/d2drx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2drx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2drx_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "rx_module"
lef = "build/rx_module/rx_module.lef"
gds = "build/rx_module/final.gds"
lib = { slow = "build/rx_module/rx_module_slow.lib", typical = "build/rx_module/rx_module_typical.lib", fast = "build/rx_module/rx_module_fast.lib" }
report = "build/signoff/rx_module/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# shift mode holds test_mode high, which bypasses both reset synchronizers: the tester drives the
# resets at the pins, timed by the maximum delay of the shift constraints
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "reset synchronizers bypassed in test mode"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, each into its own synchronizer"

# test ports, a share of the period, as in constraints/d2drx_ports.sdc: a tenth in the functional mode,
# where scan_en is held low, and half in the shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0, 10]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_pct = [0, 50]

# the budgets of the specification hold in the shift mode too
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "sb_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]

# register port inputs that the specification gives no function
[[allow]]
what = "unread_input"
names = ["reg_araddr[0]", "reg_araddr[1]", "reg_awaddr[0]", "reg_awaddr[1]"]
reason = "registers are whole 32-bit words, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["reg_arprot", "reg_awprot"]
reason = "every register access is granted whatever its protection type"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "no register has a writable field in bits 30 to 24"
