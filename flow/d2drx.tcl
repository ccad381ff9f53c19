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

# fences
# The sideband port sits at its pins in the middle of the south edge, where sb_tx_ready enables all of
# its transmit registers within the sideband's input budget. The core reset synchronizer and its
# pipeline sit in the middle of the spine, half way between sb_rx_ready at the south and the fab_valid
# bits at the north, which the synchronizer's output gates, and level with the partitions' reset pins.
# A fence is sized at fence_density over the cells it takes before the scan swap, and stops
# fence_edge_gap short of the core's edge. The fabric output register has no fence: with only its
# multiplexers fenced, its 877 registers piled up at the fence's edge and 7% of the die asked for more
# than the router's comfortable share of tracks, against 1% without.
set fence_density 0.45
set fence_edge_gap 3.0
set fences {
  sideband_port {place pins pins {sb_*} cells {u_sideband_port.*}}
  core_reset {place middle cells {u_clock_reset_control.u_core_reset_sync.* u_clock_reset_control.core_* u_clock_reset_control.partition_reset_n*}}
}

# placement
set place_density 0.60
# Stations sit beside their partition's pin band, each register level with its pin, in columns from
# station_edge_gap off the partition's edge (its halo and the row's end cap). A lane's 16 lane pins and
# 27 payload pins span 6.4 um of the band (24 rows), so its 43 registers fill about two columns there,
# and four columns leave half the spots to their inverters and buffers.
set stations {u_lane_station_* u_payload_station_* u_control_station_*}
set station_edge_gap 2.3
set station_column_pitch 2.16
set station_columns 4
set station_search 12.0
# The register clock's divider, its test mux and root buffer sit under the clk_core pin, and the
# divider takes its clock from the port's own net, ahead of the tree, so clk_reg starts early.
set clock_root_cells {
  u_clock_reset_control.u_clock_divider.u_register
  u_clock_reset_control.u_clock_mux.u_cell
  u_clock_reset_control.u_clock_mux.u_select_inverter
  u_clock_reset_control.u_clock_buffer.u_cell
}
set early_clock_pins {u_clock_reset_control.u_clock_divider.u_register/CLK u_clock_reset_control.u_clock_mux.u_cell/A1}
# The test mux's clk_core input takes the port's net too, behind three clock buffers in place of the
# divider's clock-to-output delay, so that the shift mode keeps the functional mode's balance. The
# mux then sees the edge at 58 ps fast and 113 ps slow on that input, and at 56 and 119 ps from the
# divider.
set test_clock_delay {u_clock_reset_control.u_clock_mux.u_cell/A1 3}

# clock tree
# Sinks that the tree builder leaves early get clock buffers in front until their registers meet
# clk_core's spine registers on average: clk_reg's whole tree behind the output of its root buffer,
# clk_reg_out included, and each partition at its clock pin.
set delayed_clocks {clk_reg u_clock_reset_control.u_clock_buffer.u_cell/Y}
set delayed_partitions 1
set partition_clock_pin clk_core
set clock_delay_cell BUFx4_ASAP7_75t_R

# The PHY and sideband inputs have no minimum delay against the mean clock arrival, and the early and
# late derates on about 500 ps of clock tree take up to 54 ps of hold from each of their 1,188 paths at
# the slow corner. Their port buffers are the kit's largest delay cell, which serves as the buffer and
# as most of the hold delay. A boundary register clocked 55 ps early on its own branch met these ends
# too, but passed the same need on to its hops into the lane stations and its scan hops (1,517 hold
# cells against 546).
set port_delay_cells {phy_rx_* HB4xp67_ASAP7_75t_R sb_rx_data* HB4xp67_ASAP7_75t_R}
set hold_delay_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

# repair margins (ps) by stage
# Setup repair at the tree and global route keeps the stock margin of 10 ps, since a margin of 45 there
# took 1,400 more repair cells (86 um2) on paths that the routed stage found met anyway. On the routed
# wires it aims at sign-off's floor of +40 ps with 5 ps to spare. Hold repair pads only the ends that miss
# its margin. Flat timing read the PHY lanes' hold 4.6 ps worse than the routed stage (-0.4 against +4.2)
# in a build with margins of 4, so the margins are flat timing's floor of +1 plus 6.
set setup_margins {cts 10 global_route 10 route 45}
set hold_margins {cts 7 global_route 7 route 7}
# Hold repair keeps the routed stage's setup margin from the tree on, since no later repair takes a
# hold cell back out of a path.
set hold_setup_guards {cts 45 global_route 45 route 45}
set hold_pads_misses_only 1
# Setup repair on global routes changes only the cells of paths under its margin. Left to size every cell
# together, it took 1,921 cells up or to a faster threshold for 2 ps of slack, 67 um2 that put the top
# over its area goal.
set setup_failing_only 1
# Flat timing counts the core clock's output budgets from the whole die's mean clock arrival, which the
# partitions' 28,000 registers set. Its reference register was 64 ps ahead of the spine's own in the hold
# recovery's build (fab_valid[3] read +74.2 ps at the top's sign-off and +9.8 ps flat), so the routed
# stage reads those outputs' maximum 65 ps longer. There it resized 62 cells, and the fabric outputs
# came to +80.7 ps flat. Read so from the tree stage on, the lead took 804 repair buffers on the
# fabric outputs at global route (95 um2), where the wires are still estimates.
set output_lead 65
# The register bridge's capture registers take the partitions' register bus responses with only the
# spine's share of their budget, and the register clock's requests on the same gates. A delay cell for the
# requests' hold on a bridge register's own input left a response path 2 ps short of its share, so the
# hold delay goes onto the requests' own branch.
set hold_kept_inputs {u_register_port.u_bridge.*/D}

# scan: the spine's own chains; the divider's flop drives a clock and stays out of them
set scan_chains 8
set scan_exclude {u_clock_reset_control.u_clock_divider.u_register}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
# The shift mode's hold ECO pads to this margin (ps). It times as sign-off does, and the margin is the
# same as the routed stage's, for flat timing's sake.
set eco_hold_margin 7
set supply_pin_layer M9
set bump_pitch 40.0
