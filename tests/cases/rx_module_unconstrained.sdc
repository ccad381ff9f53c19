# rx_module constraints with every input budget and no output budget, so the outputs are unconstrained
set core_period 888.888
source [file join [file dirname [info script]] .. .. constraints rx_module_clocks.sdc]

set_input_delay -clock clk_core [expr {0.40 * $core_period}] [all_inputs]
