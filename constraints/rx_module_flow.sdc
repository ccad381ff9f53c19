# rx_module, layout: functional clock with scan_en free
set core_period 888.888
source [file join [file dirname [info script]] rx_module_clocks.sdc]

# Layout leaves scan_en free, so that hold on the scan chains is repaired with the functional paths.
# It is steady in either mode, so it gets most of the cycle inside.
set test_input_share 0.10
set test_output_share 0.50
source [file join [file dirname [info script]] rx_module_ports.sdc]
