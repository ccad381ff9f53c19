# d2drx, scan shift mode
set mode shift
set core_period 5000
source [file join [file dirname [info script]] d2drx_clocks.sdc]

# Shift mode holds test_mode high: the divider and reset bypasses put every flop on clk_core.
# scan_en stays timed, so both the shift and the capture paths are checked at the scan clock.
set_case_analysis 1 [get_ports test_mode]

set test_input_share 0.50
set test_output_share 0.50
source [file join [file dirname [info script]] d2drx_ports.sdc]
