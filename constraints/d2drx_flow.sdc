# d2drx, layout: functional clocks with scan_en free
set mode func
set core_period 888.888
source [file join [file dirname [info script]] d2drx_clocks.sdc]

# Layout holds test_mode low, so the divider alone drives clk_reg, and leaves scan_en free, so that
# hold on the scan chains is repaired with the functional paths. scan_en is steady in either mode,
# so it gets most of the cycle inside.
set_case_analysis 0 [get_ports test_mode]

set test_input_share 0.10
set test_output_share 0.10
source [file join [file dirname [info script]] d2drx_ports.sdc]

# scan_en switches at the scan clock's rate, and sign-off times it in the shift mode. Layout times it
# against the core clock, where its tenth of the cycle here and the partition's own tenth are counted
# twice on the way to the partition pins, so it gets two core cycles to clk_core's registers and pins.
# The register clock's registers are a cycle of clk_reg away already.
set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks clk_core]
set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_clocks clk_core]
