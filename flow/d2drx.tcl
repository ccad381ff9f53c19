# d2drx: floorplan, scan and routing settings

# floorplan
# The spine is sized by its vertical buses (about 1,800 bits at the fabric end, 26 tracks per um on
# M3, M5 and M7). The channel between the near and the far pair is a plain routing channel.
set spine_width 70.0
set channel 8.0
set core_margin 2.16
set partition_master rx_module
set partitions {u_module_0 {MY south west} u_module_1 {R0 south east} u_module_2 {MY north west} u_module_3 {R0 north east}}
set pin_layers {M5 M7}
set tap_distance 25
set tap_halo 2.0

# placement
set place_density 0.60
# The register clock's divider, its test mux and root buffer sit under the clk_core pin, and the
# divider takes its clock from the port's own net, ahead of the tree, so clk_reg starts early.
set clock_root_cells {
  u_clock_reset_control.u_clock_divider.u_register
  u_clock_reset_control.u_clock_mux.u_cell
  u_clock_reset_control.u_clock_mux.u_select_inverter
  u_clock_reset_control.u_clock_buffer.u_cell
}
set early_clock_pins {u_clock_reset_control.u_clock_divider.u_register/CLK}

# scan: the spine's own chains; the divider's flop drives a clock and stays out of them
set scan_chains 8
set scan_exclude {u_clock_reset_control.u_clock_divider.u_register}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set supply_pin_layer M9
set bump_pitch 40.0
