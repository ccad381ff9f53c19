# Clock tree, port budgets against the built tree, setup and hold repair
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design.tcl
load_checkpoint place

# The SRAMs' clock pins are taken off the clock net while the tree is built, so the builder gives them
# no early macro branch, and hung back on the nearest leaf afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  lappend sram_clocks [list $clock_pin [$clock_pin getNet]]
  $clock_pin disconnect
}

# Clock pins that the settings name are also taken off while the tree is built, and hung on the clock
# input's own net afterwards, ahead of the tree. The register clock's divider is one, so clk_reg's
# tree starts one divider delay after the port.
set early_pins {}
foreach name [expr {[info exists early_clock_pins] ? $early_clock_pins : {}}] {
  set inst [$block findInst [file dirname $name]]
  if {$inst eq "NULL"} { error "early clock pin $name is not in the netlist" }
  set clock_pin [$inst findITerm [file tail $name]]
  lappend early_pins [list $clock_pin [$clock_pin getNet]]
  $clock_pin disconnect
}

set cts_options {-root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -sink_clustering_enable}
run_hook cts_options
clock_tree_synthesis {*}$cts_options

# Each SRAM takes the leaf net whose driver is nearest to it.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set leaves [$net getName] [list $net [$iterm getInst]] }
  }
}
foreach item $sram_clocks {
  lassign $item clock_pin root_net
  set box [[$clock_pin getInst] getBBox]
  set nearest $root_net
  set best 1e18
  dict for {name leaf} $leaves {
    lassign $leaf net driver
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  $clock_pin connect $nearest
}

foreach item $early_pins {
  lassign $item clock_pin root_net
  $clock_pin connect $root_net
}

# Port budgets now count from the tree's mean arrival.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.txt
report_stage cts
save_checkpoint cts
