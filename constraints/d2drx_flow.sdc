# d2drx, layout: functional clocks with scan_en free
set mode func
set core_period 888.888
source [file join [file dirname [info script]] d2drx_clocks.sdc]

# Layout holds test_mode low, so the divider alone drives clk_reg, and leaves scan_en free, so that
# hold on the scan chains is repaired with the functional paths. scan_en is steady in either mode,
# so it gets most of the cycle inside.
set_case_analysis 0 [get_ports test_mode]

set test_input_share 0.10
source [file join [file dirname [info script]] d2drx_ports.sdc]
