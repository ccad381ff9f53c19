# rx_module, scan shift mode
set core_period 5000
source [file join [file dirname [info script]] rx_module_clocks.sdc]

# scan_en is not held here, so both the shift and the capture paths are timed at the scan clock,
# and the clock gates, whose SE it drives, pass the clock in the timing as they do in silicon.
# The top's scan pins keep half the shift period outside, and the spine's wire and scan_en's buffer tree
# to the partition's scan pins take about 550 ps more, so the partition's scan ports leave three
# quarters of the period outside.
set test_input_share 0.75
set test_output_share 0.75
source [file join [file dirname [info script]] rx_module_ports.sdc]
