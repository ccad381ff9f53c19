# Hand-off views of one level from its final layout and its sign-off output
source [file join [file dirname [info script]] common.tcl]

set step $::env(STEP)
set signoff_dir $::env(SIGNOFF_DIR)
set out $::env(OUT)
set spef_names {slow SS typical TT fast FF}

# Abstract and LVS netlist from the router's final database
if {$step eq "layout"} {
  read_kit_lefs
  read_db $build_dir/final.odb
  if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out/lef/$design.lef
  }

  # Every instance stays in, fill, decap and taps too, because decaps hold devices that LVS compares.
  write_verilog -include_pwr_gnd $out/netlist/$design.lvs.v
  puts "LAYOUT $design: [llength [[ord::get_db_block] getInsts]] instances written to $design.lvs.v"
  exit 0
}

# Timing session as sign-off opens it: one corner, the final netlist and that corner's parasitics
set corner $::env(CORNER)
read_kit_lefs
foreach lib [corner_libs $corner] { read_liberty $lib }
foreach block $block_names { read_liberty [block_view $block lib $corner] }
read_verilog $signoff_dir/layout/final.v
link_design $design
read_spef $signoff_dir/parasitics/[dict get $spef_names $corner].spef
set ::clock_tree_built 1

proc propagate_clocks {} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
  }
}

# Standalone constraints: the project's mode file read as sign-off reads it, written back by the timer
# with every port budget and reference pin resolved for this corner. This step runs in sign-off's own
# timer, because the router's chose other reference registers for the port budgets.
if {$step eq "sdc"} {
  set mode $::env(MODE)
  read_sdc [file join $root_dir constraints ${design}_$mode.sdc]
  propagate_clocks
  write_sdc -no_timestamp -digits 6 $out/sdc/${design}_${mode}_$corner.sdc

  # The timer's setting that times the reset synchronizers' asynchronous arcs is not an SDC command, so
  # write_sdc leaves it out.
  if {[set ::sta_preset_clear_arcs_enabled]} {
    set file [open $out/sdc/${design}_${mode}_$corner.sdc a]
    puts $file "set ::sta_preset_clear_arcs_enabled 1"
    close $file
  }
  puts "SDC $design $mode $corner: [llength [all_clocks]] clocks written"
  exit 0
}

# Timing model of the functional mode
# The model is written without the driving cell, which it would count into every arc. The partition's
# clock file leaves it out under ::views_without_driver, and the top's clock file, which always sets it,
# has its set_driving_cell lines skipped while it is read.
if {$step eq "model"} {
  set ::views_without_driver 1
  rename set_driving_cell kept_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc [file join $root_dir constraints ${design}_func.sdc]
  rename set_driving_cell {}
  rename kept_set_driving_cell set_driving_cell
  propagate_clocks
  run_hook signoff_timing

  write_sdc -digits 6 $::env(WORK_DIR)/${design}_model_$corner.sdc
  set in [open $::env(WORK_DIR)/${design}_model_$corner.sdc]
  set written [read $in]
  close $in
  if {[string first set_driving_cell $written] >= 0} { error "the model's constraints still hold set_driving_cell" }

  puts [format "MODEL %s %s: setup %.1f ps, hold %.1f ps in the session" $design $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/lib/${design}_$corner.lib
  exit 0
}

error "unknown step $step"
