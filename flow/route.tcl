# Routing: global route, repair on its wires, detailed route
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
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
estimate_parasitics -global_routing
run_hook route_timing
report_stage route
save_checkpoint route
