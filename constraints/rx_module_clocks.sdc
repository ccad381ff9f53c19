# rx_module: core clock and boundary cells (times in ps, loads in fF)

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# boundary
# Timing views are written without the driving cell, because the view would count it into every arc
# and the top adds its own driver again.
set_load 10 [all_outputs]
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
