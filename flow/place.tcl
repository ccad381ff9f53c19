# Placement: buffering and repair on the global placement, legal placement
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design.tcl
load_checkpoint place_global

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Port buffers that the settings name are delay cells instead, where a port's hold needs the delay
# anyway, so that one cell serves as the port's buffer and its hold delay.
if {[info exists port_delay_cells]} {
  set block [ord::get_db_block]
  dict for {pattern cell} $port_delay_cells {
    set master [[ord::get_db] findMaster $cell]
    set count 0
    foreach port [get_ports $pattern] {
      foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^input\d+$} [$inst getName]]} continue
        $inst swapMaster $master
        set_dont_touch [get_cells [$inst getName]]
        incr count
      }
    }
    puts "PORT DELAY CELLS: $count port buffers of $pattern are $cell"
  }
}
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
