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

# output registers clocked two clock buffers after the mean, as flow/rx_module.tcl sets them
[[timing.offset]]
name = ["u_flit_crc.payload_data*", "u_flit_crc.payload_valid*", "u_flit_crc.payload_error*",
  "u_lane_classifier.lane_grade*", "u_lane_classifier.spare_candidate*", "u_lane_deskew.align_done*",
  "u_lane_deskew.align_fail*", "u_module_registers.bus_rdata*", "u_module_registers.bus_error*",
  "u_module_registers.bus_ready*", "u_module_registers.bus_repoch*", "u_module_registers.bus_rvalid*",
  "u_error_counters.end_2*", "u_repair_mux.repair_applied*"]
reason = "the registers that launch into the payload and control outputs are clocked about 77 ps (slow) and 39 ps (fast) after the mean, so that the outputs hold past the station's capture without delay cells, whose delay into the budget's 10 fF load is more than into the short wire at the top"
