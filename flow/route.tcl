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

estimate_parasitics -global_routing
set global_route_setup_options {}
if {[info exists setup_failing_only] && $setup_failing_only} { run_hook setup_failing_only }
repair_timing -setup -setup_margin [dict get $setup_margins global_route] {*}$global_route_setup_options
repair_hold [dict get $hold_margins global_route] [hold_setup_guard global_route]
report_stage global_route
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
if {[info exists output_lead]} { read_constraints $output_lead }
estimate_parasitics -global_routing
run_hook route_timing

# Where the extracted wires leave setup or hold short, one more round repairs them, places the new
# cells, and routes the nets that they touched.
proc worst_slack_ps {kind} { sta::time_sta_ui [sta::worst_slack_cmd $kind] }
if {[worst_slack_ps max] < [dict get $setup_margins route] || [worst_slack_ps min] < [dict get $hold_margins route]} {
  puts [format "ROUTE REPAIR: setup %.1f ps, hold %.1f ps on extracted wires" [worst_slack_ps max] [worst_slack_ps min]]
  repair_timing -setup -setup_margin [dict get $setup_margins route]
  repair_hold [dict get $hold_margins route] [hold_setup_guard route]
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
  run_hook route_timing
}
report_stage route
save_checkpoint route
