# rx_module: floorplan, scan and routing settings

# floorplan
set utilization 0.52
# Core outline (um) frozen with the RTL. The floorplan still prints the outline that the netlist's area
# asks for at the target utilization, so a drift shows in its log.
set frozen_core_size {97.956 130.68}
# height over width, so the long side lies on the spine edge
set aspect_ratio [expr {4.0 / 3.0}]
# clock tree, repair and hold buffers added after the scan netlist
set placement_growth 0.10
set core_margin 1.08
set pin_edge west
set pin_layer M4
set sram_edge east
set sram_orientation R0
# band without rows in front of each SRAM's pin edge, and the gap between the two SRAMs
set sram_channel 6.0
set sram_spacing 4.0
set tap_distance 25
set tap_halo 2.0

# placement
set place_density 0.60

# scan
set scan_chains 8

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
# The shift mode's hold ECO pads to this margin (ps).
set eco_hold_margin 5
set supply_pin_layer M6
