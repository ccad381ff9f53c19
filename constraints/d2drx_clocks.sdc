# d2drx: core clock, register clock and its forwarded copy, boundary cells (times in ps, loads in fF)

create_clock -name clk_core -period $core_period [get_ports clk_core]

# The register clock is created on the output of the divider's clock buffer, not on the divider flop,
# so the tree builder sees an ordinary root. In shift mode the bypass puts clk_core on that pin instead.
set reg_clock_pin [get_pins {u_clock_reset_control.u_clock_buffer.u_cell/Y}]

# The forwarded copy follows the clock on that pin. In shift mode no clock is created there, and the
# timer's search for a master from that pin did not end in sign-off's timing, so the copy takes clk_core.
if {$mode eq "func"} {
  create_generated_clock -name clk_reg -source [get_ports clk_core] -divide_by 2 $reg_clock_pin
  create_generated_clock -name clk_reg_out -source $reg_clock_pin -divide_by 1 [get_ports clk_reg_out]
} else {
  create_generated_clock -name clk_reg_out -source [get_ports clk_core] -divide_by 1 [get_ports clk_reg_out]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
# 5% each way on every cell and net. The SRAMs have a typical view only, so their cells take 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach memory {fakeram7_64x256 fakeram7_256x32} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# boundary
# Timing views and budgets at the pins count from a BUFx2 driver and a 10 fF load.
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
