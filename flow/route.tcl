# Routing: global route, repair on its wires, detailed route, repair on extracted wires
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design.tcl
load_checkpoint cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# Hold repair takes the delay cells where the settings name them, as in the clock tree stage, and the
# options that the settings ask for.
proc repair_hold {margin} {
  set ::hold_options {}
  if {[info exists ::hold_pads_misses_only] && $::hold_pads_misses_only} { run_hook hold_options }
  if {[info exists ::hold_delay_cells]} { unset_dont_use [get_lib_cells $::hold_delay_cells] }
  repair_timing -hold -hold_margin $margin {*}$::hold_options
  if {[info exists ::hold_delay_cells]} { set_dont_use [get_lib_cells $::hold_delay_cells] }
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_hold 5
report_stage global_route
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
estimate_parasitics -global_routing
run_hook route_timing

# Where the extracted wires leave setup or hold short, one more round repairs them, places the new
# cells, and routes the nets that they touched.
proc worst_slack_ps {kind} { sta::time_sta_ui [sta::worst_slack_cmd $kind] }
if {[worst_slack_ps max] < 0 || [worst_slack_ps min] < 0} {
  puts [format "ROUTE REPAIR: setup %.1f ps, hold %.1f ps on extracted wires" [worst_slack_ps max] [worst_slack_ps min]]
  repair_timing -setup -setup_margin 2
  repair_hold 2
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
  run_hook route_timing
}
report_stage route
save_checkpoint route
