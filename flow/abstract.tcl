# Abstract of a hardened partition: LEF, and the timing view of one corner a session
source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)

read_kit_lefs
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $build_dir/final.odb

# The view is written without the driving cell, which the view would count into every arc.
set ::views_without_driver 1
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
estimate_parasitics -global_routing
run_hook route_timing

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef }
