# Placement: global placement, scan stitch, buffering and repair, legal placement
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design.tcl
load_checkpoint scan

global_placement -timing_driven -skip_io -density $place_density

source $flow_dir/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_checkpoint place
