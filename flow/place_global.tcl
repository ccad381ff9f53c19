# Global placement and scan stitch, the checkpoint that CI checks and proves
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design.tcl
load_checkpoint scan

if {[info exists stations]} { source $flow_dir/place_stations.tcl }

global_placement -timing_driven -skip_io -density $place_density

# Station registers are legalized with the other cells from here on.
if {[info exists stations]} {
  foreach inst $station_registers { $inst setPlacementStatus PLACED }
}

# clock root cells
# Cells that the settings name go in a row just inside the core under the clock pin, side by side, and
# detailed placement makes them legal.
if {[info exists clock_root_cells]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2 * $row_height)}]
  foreach name $clock_root_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock root cell $name is not in the netlist" }
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

source $flow_dir/scan_stitch.tcl

estimate_parasitics -placement
report_stage place_global
save_checkpoint place_global
