# d2drx, functional mode
set mode func
set core_period 888.888
source [file join [file dirname [info script]] d2drx_clocks.sdc]

# Functional mode holds the test controls low: the divider drives clk_reg, the resets are not bypassed
# and the scan shift paths are left out.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With scan_en held low no scan input reaches a flop's data, and scan_out shows a register that nothing
# outside reads in this mode, so the scan ports keep a tenth of the cycle outside, as in layout, and the
# chains' hops across the die get the rest.
set test_input_share 0.10
set test_output_share 0.10
source [file join [file dirname [info script]] d2drx_ports.sdc]
