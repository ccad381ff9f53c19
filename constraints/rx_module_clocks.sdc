# rx_module: core clock and boundary cells (times in ps, loads in fF)

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
# 5% each way on every cell and net. The SRAMs have a typical view only, so their cells take 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach memory {fakeram7_64x256 fakeram7_256x32} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# boundary
# Timing views are written without the driving cell, because the view would count it into every arc
# and the top adds its own driver again.
set_load 10 [all_outputs]
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
