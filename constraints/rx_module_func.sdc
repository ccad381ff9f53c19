# rx_module, functional mode
set core_period 888.888
source [file join [file dirname [info script]] rx_module_clocks.sdc]

# Functional mode holds scan_en low, so the scan shift paths are left out.
set_case_analysis 0 [get_ports scan_en]

set test_input_share 0.50
set test_output_share 0.50
source [file join [file dirname [info script]] rx_module_ports.sdc]
