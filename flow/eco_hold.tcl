# ECO on the routed level: hold repair in the scan shift mode
# Layout holds test_mode low, so the clock trees are built and repaired for the functional mode. In
# the shift mode the test mux takes clk_reg's registers off the divider onto clk_core, and whatever
# skew that leaves between the two trees is not repaired by layout. This stage times the routed level
# with the shift constraints as sign-off does, pads the ends that miss, and routes the touched nets.
# Setup in the shift mode has most of the 5 ns scan period to spare, and the functional mode is timed
# again by sign-off.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design.tcl

# Hold is judged at the fast corner alone, as sign-off times one corner a session.
read_kit_lefs
read_corners fast
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_layout_dont_use
run_hook after_load
run_hook signoff_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router's own extraction gives long clock nets about 6 ps less delay than sign-off's, and hold
# into clk_reg's registers reads up to 7 ps better than at sign-off. The routed wires are extracted as
# sign-off extracts them instead, and the nets that the repair changes keep the global-route estimate.
proc read_signoff_parasitics {name} {
  set def $::build_dir/$name.def
  set spef $::build_dir/$name.spef
  write_def $def
  set ::env(LAYOUT_DEF) $def
  set ::env(SPEF_FILE) $spef
  exec openroad -no_splash -no_init -exit $::flow_dir/extract.tcl > $::build_dir/$name.log 2>@1
  estimate_parasitics -global_routing
  read_spef -corner fast $spef
}
proc worst_slack_ps {kind} { sta::time_sta_ui [sta::worst_slack_cmd $kind] }

read_signoff_parasitics eco_extract_before
puts [format "ECO HOLD before: shift hold %.1f ps (fast)" [worst_slack_ps min]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/eco_hold_before.txt

if {[worst_slack_ps min] < $eco_hold_margin} {
  repair_hold $eco_hold_margin
  puts [format "ECO HOLD repaired: shift hold %.1f ps (fast, new nets estimated)" [worst_slack_ps min]]

  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
  read_signoff_parasitics eco_extract_after
}
puts [format "ECO HOLD after: shift hold %.1f ps (fast)" [worst_slack_ps min]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/eco_hold_after.txt
save_checkpoint eco
