# d2drx: port budgets of the specification

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# PHY lanes
set_input_delay {*}$core_clock -max 356 [get_ports {phy_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {phy_*}]

# fabric stream
set_output_delay {*}$core_clock -max 400 [get_ports {fab_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {fab_*}]

# sideband, both directions
set sideband_inputs [get_ports {sb_rx_valid sb_rx_data[*] sb_tx_ready}]
set sideband_outputs [get_ports {sb_rx_ready sb_tx_valid sb_tx_data[*]}]
set_input_delay {*}$core_clock -max 445 $sideband_inputs
set_input_delay {*}$core_clock -min 0 $sideband_inputs
set_output_delay {*}$core_clock -max 445 $sideband_outputs
set_output_delay {*}$core_clock -min 0 $sideband_outputs

# register port, against the forwarded clock at its pin
set register_inputs [get_ports {reg_*} -filter "direction == input"]
set register_outputs [get_ports {reg_*} -filter "direction == output"]
set_input_delay -clock clk_reg_out -max 980 $register_inputs
set_input_delay -clock clk_reg_out -min 0 $register_inputs
set_output_delay -clock clk_reg_out -max 980 $register_outputs
set_output_delay -clock clk_reg_out -min 0 $register_outputs

# test
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_clock -max [expr {$test_input_share * $core_period}] $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max [expr {$test_output_share * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# resets
# Each reset pin drives its synchronizer's asynchronous pins (the first stage's set, the second stage's
# clear) and the test bypass multiplexer behind them. The timer skips asynchronous set and clear arcs
# unless told otherwise, and the functional path from a reset pin to the ready and valid outputs runs
# through the second stage's clear, so those arcs are timed here.
set ::sta_preset_clear_arcs_enabled 1

# The bound of one core cycle keeps the reset wiring short, and a hold check against a clock that the
# resets do not follow means nothing.
set resets [get_ports {rst_core_n rst_reg_n}]
set_input_delay -clock clk_core 0 $resets
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# The ready and valid outputs fall at once when a reset asserts, and the reset pins sit on the north
# edge while the sideband pins sit on the south. The interface promises that a reset stops every
# transfer from the second core edge after it asserts, so these paths get two core cycles, and the
# register port's its own output budget beyond one.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from $resets -to [get_ports {sb_rx_ready fab_valid[*]}]
set_max_delay -ignore_clock_latency [expr {$core_period + 980}] -from $resets -to $register_outputs
