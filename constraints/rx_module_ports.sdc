# rx_module: port budgets as shares of the core period

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# lanes from the lane station
set lane_inputs [get_ports {lane_data[*] lane_ready}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs

# payload to the payload station
# The station captures up to 52 ps after the partition's mean edge: the top's clock spread at the
# partition's clock pin, the station's hold time, and up to half a clock buffer between the partition's
# balanced clock and its stations. The payload must hold that long past the edge.
set payload_outputs [get_ports {payload_data[*] payload_valid payload_error}]
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $payload_outputs
set_output_delay {*}$core_clock -min -52 $payload_outputs

# alignment, repair, reset and register bus from the middle of the spine
set control_inputs [get_ports {rst_n align_start align_point flit_sync flit_number[*] repair_map[*] repair_flit[*] repair_load bus_valid bus_addr[*] bus_epoch}]
set_input_delay {*}$core_clock -max [expr {0.60 * $core_period}] $control_inputs
set_input_delay {*}$core_clock -min 0 $control_inputs

# configuration, steady from the register domain; registered at the pins, so most of the cycle is outside
set configuration_inputs [get_ports {cfg_*}]
set_input_delay {*}$core_clock -max [expr {0.60 * $core_period}] $configuration_inputs
set_input_delay {*}$core_clock -min 0 $configuration_inputs

# status to the control station and register bus to the middle of the spine
set control_outputs [get_ports {align_done align_fail[*] repair_applied lane_grade[*] spare_candidate[*] window_end bus_ready bus_rvalid bus_rdata[*] bus_error bus_repoch}]
# The register bridge in the middle of the spine is not balanced against the partition, so these hold
# 40 ps past the edge.
set_output_delay {*}$core_clock -max [expr {0.55 * $core_period}] $control_outputs
set_output_delay {*}$core_clock -min -40 $control_outputs

# test
set test_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_clock -max [expr {$test_input_share * $core_period}] $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs

set_output_delay {*}$core_clock -max [expr {$test_output_share * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
