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

# clock tree
# Each SRAM gets a clock buffer of its own on the tree net that clocks it this far (ps) ahead of the
# registers that write into it, so that its inputs' 50 ps of hold need few delay cells. On a leaf of the
# tree it was clocked about 50 ps after them. The buffer's delay into the SRAM's clock pin is first taken
# as sram_clock_buffer_delay and then measured, and each micron between net and SRAM counts as
# sram_clock_wire_delay.
set sram_clock_lead 40
set sram_clock_buffer BUFx8_ASAP7_75t_R
set sram_clock_buffer_delay 30
set sram_clock_wire_delay 0.3

# The registers that launch into the payload and control outputs are clocked two clock buffers late
# (about 77 ps at the slow corner and 39 at the fast), so that their outputs hold past the budget's edge
# without delay cells in the data path. Flat timing splits the output budgets against the late arrival
# of the partition's reference register, where the outputs held about 32 ps less than the partition's
# own timing showed, and delay cells for that took 680 more hold cells and 56 um2 more cell area.
set late_output_ports {payload_* align_done align_fail* repair_applied lane_grade* spare_candidate* window_end bus_ready bus_rvalid bus_rdata* bus_error bus_repoch}
set late_output_buffers 2
set clock_delay_cell BUFx4_ASAP7_75t_R

# repair margins (ps) by stage
# Setup repair aims at sign-off's floor of +40 ps at every stage. The routed stage's extraction read the
# worst path 9 ps worse than sign-off in release 1.2 (+42.5 against +51.8), so the floor needs no more.
# Hold repair pads only the ends that miss its margin; by default it also pads ends that meet it
# narrowly, which took 634 delay cells at global route for 3 ends that missed. Each stage repairs what
# the one before left, so every stage takes sign-off's floor of +5 plus what the routed stage read better
# than sign-off. That was 0.8 ps in release 1.2 (+6.7 against +5.9), and 2.2 ps on an input port's path
# in a first build with these settings (+7.3 against +5.0), because port budgets count from a reference
# register that each session picks for itself.
set setup_margins {cts 45 global_route 45 route 40}
set hold_margins {cts 8 global_route 8 route 8}
set hold_pads_misses_only 1
set hold_delay_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
# The shift mode's hold ECO pads to this margin (ps), which times as sign-off does.
set eco_hold_margin 8
set supply_pin_layer M6
