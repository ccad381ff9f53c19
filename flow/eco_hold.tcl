# ECO on the routed level: hold repair in the scan shift mode
# Layout holds test_mode low, so the clock trees are built and repaired for the functional mode. In
# the shift mode the test mux takes clk_reg's registers off the divider onto clk_core ahead of the
# balancing delay, so they are clocked later than clk_core's own registers, and paths from clk_core's
# registers into them miss hold. This stage times the routed level with the shift constraints on
# extracted wires, pads the ends that miss, and routes the touched nets. Setup in the shift mode has
# most of the 5 ns scan period to spare, and the functional mode is timed again by the next stage.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design.tcl

read_kit_lefs
read_corners
read_db $build_dir/route.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_wire_values
set_layout_dont_use
run_hook after_load
set_routing_layers -signal $signal_layers -clock $clock_layers

proc worst_slack_ps {kind} { sta::time_sta_ui [sta::worst_slack_cmd $kind] }

run_hook route_timing
puts [format "ECO HOLD before: shift setup %.1f ps, shift hold %.1f ps" [worst_slack_ps max] [worst_slack_ps min]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/eco_hold_before.txt

if {[worst_slack_ps min] < $eco_hold_margin} {
  set ::hold_options {}
  if {[info exists ::hold_pads_misses_only] && $::hold_pads_misses_only} { run_hook hold_options }
  if {[info exists ::hold_delay_cells]} { unset_dont_use [get_lib_cells $::hold_delay_cells] }
  repair_timing -hold -hold_margin $eco_hold_margin {*}$::hold_options
  if {[info exists ::hold_delay_cells]} { set_dont_use [get_lib_cells $::hold_delay_cells] }

  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
  run_hook route_timing
}
puts [format "ECO HOLD after: shift setup %.1f ps, shift hold %.1f ps" [worst_slack_ps max] [worst_slack_ps min]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/eco_hold_after.txt
save_checkpoint eco
