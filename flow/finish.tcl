# Finish: fillers, supply connections, final database, DEF and netlist
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design.tcl
load_checkpoint eco

# Each threshold's implant needs fillers of its own kind beside it.
set fillers {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fillers ${name}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Every shape of each supply net joins its pins, the top's straps up to M9 included.
foreach net {VDD VSS} { check_power_grid -net $net -error_file $build_dir/reports/power_grid_$net.rpt }

save_checkpoint final
write_verilog $build_dir/final.v
