# Read-back of the hand-off views, each in the session of the tool that consumes it
source [file join [file dirname [info script]] common.tcl]

set step $::env(STEP)
set views $::env(HANDOFF_DIR)
set record $::env(RECORD)
file mkdir [file dirname $record]
set spef_names {slow SS typical TT fast FF}

proc write_record {lines} {
  set out [open $::record w]
  foreach line $lines { puts $out $line; puts $line }
  close $out
}

# Timing of one level, mode and corner from the hand-off files alone
if {$step eq "timing"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set tag [dict get $spef_names $corner]

  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
  foreach block $block_names { read_lef $views/lef/$block.lef }

  foreach lib [corner_libs $corner] { read_liberty $lib }
  foreach block $block_names { read_liberty $views/lib/${block}_$corner.lib }

  read_verilog $views/netlist/$design.v
  link_design $design
  read_spef $views/spef/${design}_$tag.spef
  read_sdc $views/sdc/${design}_${mode}_$corner.sdc

  # Sign-off times recovery, removal and inferred clock-gating checks as well.
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # Drivers with a load but no parasitics. Tie cells and ports without a wire are left out, so any
  # other is a net that the SPEF did not describe.
  set unannotated 0
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  foreach name [lrange [split [string trim $text] \n] 1 end] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq "" || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr unannotated }
  }

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set failing_setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set failing_hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  write_record [list [join [list timing $design $mode $corner [format %.3f $setup] [format %.3f $hold] \
    $failing_setup $failing_hold $unannotated] \t]]
  exit 0
}

# The top's timing model, read as the chip's timer reads a block
if {$step eq "liberty"} {
  set corner $::env(CORNER)
  set file $views/lib/${design}_$corner.lib
  read_liberty $file
  set cells [get_lib_cells ${design}_$corner/*]
  set arcs 0
  set pins 0
  foreach cell $cells {
    incr pins [llength [get_lib_pins -of_objects $cell]]
    foreach arc_set [$cell timing_arc_sets] { incr arcs [llength [$arc_set timing_arcs]] }
  }
  write_record [list [join [list liberty $design $corner [llength $cells] [get_full_name [lindex $cells 0]] $pins $arcs] \t]]
  exit 0
}

# The top's abstract: pins by edge and layer, supply pins, obstructions
if {$step eq "lef"} {
  read_lef $tech_lef
  read_lef $views/lef/$design.lef
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] { if {[$candidate getName] eq $design} { set master $candidate } }
  }
  if {$master eq ""} { error "no macro $design in $views/lef/$design.lef" }
  set width [$master getWidth]
  set height [$master getHeight]

  set lines {}
  # A signal pin counts once, by the edge and layer of its first shape, and a supply pin by its shapes.
  foreach term [$master getMTerms] {
    set boxes [join [lmap pin [$term getMPins] { $pin getGeometry }]]
    if {[$term getSigType] in {POWER GROUND}} {
      foreach box $boxes { dict incr supply "[$term getSigType] [$term getName] [[$box getTechLayer] getName]" }
      continue
    }
    set box [lindex $boxes 0]
    set edge inside
    if {[$box xMin] == 0} { set edge west } elseif {[$box xMax] == $width} { set edge east
    } elseif {[$box yMin] == 0} { set edge south } elseif {[$box yMax] == $height} { set edge north }
    dict incr signal "$edge [[$box getTechLayer] getName]"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend lines [join [list lef $design size [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] \t]
  lappend lines [join [list lef $design signal_terms [llength [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue; set term }]]] \t]
  dict for {key count} $signal { lappend lines [join [list lef $design pins {*}$key $count] \t] }
  dict for {key count} $supply { lappend lines [join [list lef $design supply {*}$key $count] \t] }
  foreach box [$master getObstructions] { dict incr obstructions [[$box getTechLayer] getName] }
  dict for {layer count} $obstructions { lappend lines [join [list lef $design obstruction $layer $count] \t] }
  write_record $lines
  exit 0
}

error "unknown step $step"
