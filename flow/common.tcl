# Kit files, corners and checkpoints shared by every stage
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform $::env(FLOW_HOME)/platforms/asap7

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }]
set cell_gds [lmap vt {R L SL} { string cat $platform/gds/asap7sc7p5t_28_ ${vt} _220121a.gds }]
set sram_masters {fakeram7_64x256 fakeram7_256x32}
set macro_lefs [lmap name $sram_masters { string cat $platform/lef/ $name .lef }]

proc corner_libs {corner} {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set libs {}
  foreach vt {R L SL} {
    foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
      lappend libs $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
    }
  }
  # the SRAMs have one typical view for every corner
  foreach name $::sram_masters { lappend libs $::platform/lib/NLDM/$name.lib }
  return $libs
}

# hardened partitions placed at this level, with their views by corner
set block_names [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
proc block_view {name kind {corner ""}} {
  set dir [file join [file dirname $::build_dir] $name]
  switch $kind {
    lef { return $dir/$name.lef }
    lib { return $dir/${name}_$corner.lib }
  }
}

# The layout is timed at the slow corner for setup and the fast one for hold.
proc read_corners {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    foreach block $::block_names { read_liberty -corner $corner [block_view $block lib $corner] }
  }
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach lef $::macro_lefs { read_lef $lef }
  foreach block $::block_names { read_lef [block_view $block lef] }
}

# Wire values of the kit, with clock nets taken on M5 as the tree is routed there.
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# With a lead, the core clock's output budgets are read that much longer (ps).
proc read_constraints {{lead 0}} {
  if {$lead != 0} {
    rename ::set_output_delay ::budget_set_output_delay
    proc ::set_output_delay {args} [string map [list LEAD $lead] {
      set position [lsearch -exact $args -max]
      set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
      if {$position >= 0 && $clock eq "clk_core"} {
        incr position
        lset args $position [expr {[lindex $args $position] + LEAD}]
      }
      ::budget_set_output_delay {*}$args
    }]
  }
  read_sdc $::env(FLOW_SDC)
  if {$lead != 0} {
    rename ::set_output_delay {}
    rename ::budget_set_output_delay ::set_output_delay
  }
  set_wire_values
}

# Cells that the layout may not add.
proc set_layout_dont_use {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */SDFL* */DFFL* */ICG* */DHL* */DLL*}]
}

# Hold repair takes the options that the settings ask for, and keeps the stage's setup margin. Where they
# name the kit's delay cells, which layout otherwise bars with the other cells below one drive, repair may
# use them, so that one cell does the work of a chain of buffers.
#
# The port buffers keep their cells, and the nets from output buffers to their ports take no new cell.
# Repair had made port buffers into delay cells. On 360 of the partition's payload outputs their delay
# into the constraints' 10 fF load was far more than into the short wire to a station at the top, so the
# outputs met their hold budget alone and missed it by 17 ps in flat timing. On a configuration input
# a delay cell drove 13 fF of wire at 290 ps of slew and left 35.6 ps of setup. The nets into the register
# pins that the settings name as hold_kept_inputs take no new cell either.
# Setup slack that hold repair keeps at a stage: the stage's setup margin, or the level's own guard.
proc hold_setup_guard {stage} {
  if {[info exists ::hold_setup_guards]} { return [dict get $::hold_setup_guards $stage] }
  return [dict get $::setup_margins $stage]
}

proc repair_hold {margin {setup_margin 0}} {
  set ::hold_options {}
  if {[info exists ::hold_pads_misses_only] && $::hold_pads_misses_only} { run_hook hold_options }
  if {[info exists ::hold_delay_cells]} { unset_dont_use [get_lib_cells $::hold_delay_cells] }
  set kept {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)\d+$} [$inst getName]] || [$inst isDoNotTouch]} continue
      $inst setDoNotTouch 1
      lappend kept $inst
      if {[$bterm getIoType] eq "OUTPUT" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept $net
      }
    }
  }
  if {[info exists ::hold_kept_inputs]} {
    foreach pin [get_pins -quiet $::hold_kept_inputs] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} continue
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}$::hold_options
  foreach object $kept { $object setDoNotTouch 0 }
  if {[info exists ::hold_delay_cells]} { set_dont_use [get_lib_cells $::hold_delay_cells] }
}

proc load_checkpoint {stage} {
  read_kit_lefs
  read_corners
  read_db $::build_dir/$stage.odb
  read_constraints
  set_layout_dont_use
  run_hook after_load
}

# Cells that the stage added join the supply nets by the grid's rules before the checkpoint is saved.
proc save_checkpoint {stage} {
  global_connect
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Steps that only one router can take are kept apart, with the tools.
proc run_hook {name} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    if {[info commands ::hook_$name] eq ""} { source $::env(PNR_HOOKS) }
    if {[info commands ::hook_$name] ne ""} { ::hook_$name }
  }
}

proc report_stage {stage} {
  set reports $::build_dir/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${stage}_hold.txt
  set out [open $reports/${stage}_summary.txt w]
  puts $out "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $out "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $out "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $out "utilization [format %.4f [design_utilization]]"
  puts $out "cells [llength [[ord::get_db_block] getInsts]]"
  close $out
  puts "[string toupper $stage]: [read [set in [open $reports/${stage}_summary.txt]]][close $in]"
}

# Cell, tap and macro area over the core area, as the placement check counts it.
proc design_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [expr {$area / $core_area}]
}
