# Placement: buffering and repair on the global placement, legal placement
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design.tcl
load_checkpoint place_global

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
detailed_placement

# Setup repair on ideal clocks, so the placed timing already shows what the logic and the wires need;
# hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Clock root cells that the settings name keep their legal place from here on.
if {[info exists clock_root_cells]} {
  foreach name $clock_root_cells { [[ord::get_db_block] findInst $name] setPlacementStatus FIRM }
}

estimate_parasitics -placement
report_stage place
save_checkpoint place
