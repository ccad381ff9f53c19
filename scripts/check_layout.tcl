# Holds a checkpoint of a level to the rules that CI enforces after global placement.
# CHECKS is constraints (with SDC_FILE, one mode's constraints) or layout. CASE may name a script that
# edits the checkpoint first, so that a check can be seen to fail.
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place_global"}]
set checks $::env(CHECKS)

set failures 0
proc judge {ok name what} {
  puts [format "%-4s %s: %s" [expr {$ok ? "ok" : "FAIL"}] $name $what]
  if {!$ok} { incr ::failures }
}

proc first_names {names} {
  if {![llength $names]} { return "" }
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} { lappend shown ... }
  return " ([join $shown {, }])"
}

read_kit_lefs
if {$checks eq "constraints"} { read_corners }
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "CASE: $::env(CASE)"
  source $::env(CASE)
}

if {$checks eq "constraints"} {
  set sdc_file $::env(SDC_FILE)

  # Every object query of the constraints must find something. The timer only warns where a query
  # comes back empty and then drops the constraint, so each query is wrapped and its misses are kept.
  # A query with -quiet is taken as written.
  set unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::unchecked_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
      return $found
    }]
  }
  read_sdc $sdc_file
  judge [expr {![llength $unmatched]}] unmatched "[llength $unmatched] queries of [file tail $sdc_file] match nothing[first_names $unmatched]"

  # Every endpoint is timed, with ideal clocks as in placement. The port of a forwarded clock carries
  # a clock of its own and is no data endpoint.
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
  }
  set report $build_dir/reports/unconstrained_[file rootname [file tail $sdc_file]].txt
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints > $report
  set endpoints {}
  set in [open $report]
  foreach line [split [read $in] \n] {
    set name [string trim $line]
    if {[string match "  *" $line] && $name ni $clock_sources} { lappend endpoints $name }
  }
  close $in
  judge [expr {![llength $endpoints]}] unconstrained "[llength $endpoints] unconstrained endpoints under [file tail $sdc_file][first_names $endpoints]"
}

if {$checks eq "layout"} {
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y

  # A macro is on the grid when its origin is on the site grid across and every signal pin lies on a
  # track of its layer, as the floorplan's macro placement puts it.
  proc grid_patterns {grid axis} {
    set patterns {}
    for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} { lappend patterns [$grid getGridPattern$axis $index] }
    return $patterns
  }

  proc on_tracks {layer box} {
    foreach grid [$::block getTrackGrids] {
      if {[$grid getTechLayer] ne $layer} continue
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set axis Y
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set axis X
      }
      foreach pattern [grid_patterns $grid $axis] {
        lassign $pattern origin count step
        set offset [expr {$centre - $origin}]
        if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} { return 1 }
      }
      return 0
    }
    return 0
  }

  proc off_track_pins {inst} {
    set off 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      if {![on_tracks [$shape getTechLayer] [$iterm getBBox]]} { incr off }
    }
    return $off
  }

  # macros by query: fixed, on the grid, inside the core, apart from each other
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set loose {}
  set off_grid {}
  set outside {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend loose [$inst getName] }
    if {([$box xMin] - $row_x) % $site_width} {
      lappend off_grid "[$inst getName] (across)"
    } elseif {[set pins [off_track_pins $inst]]} {
      lappend off_grid "[$inst getName] ($pins pins off track)"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
  set overlapping {}
  foreach inst $macros {
    set box [$inst getBBox]
    foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend overlapping "[$inst getName] [$other getName]"
      }
    }
  }
  judge [expr {[llength $macros] > 0}] macros "[llength $macros] macros placed"
  judge [expr {![llength $loose]}] macro_fixed "[llength $loose] macros not fixed[first_names $loose]"
  judge [expr {![llength $off_grid]}] macro_grid "[llength $off_grid] macros off the site grid or their pins off track[first_names $off_grid]"
  judge [expr {![llength $outside]}] macro_core "[llength $outside] macros outside the core[first_names $outside]"
  judge [expr {![llength $overlapping]}] macro_overlap "[llength $overlapping] macro pairs overlap[first_names $overlapping]"

  # every supply pin of every instance on a grid net of its kind
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind || ![llength [$net getSWires]]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  judge [expr {![llength $open]}] supply_pins "[llength $open] supply pins off the grid[first_names $open]"

  # Standard cells are legalized only after this checkpoint, so they are taken out of this copy before
  # the grid and the fixed cells are checked: off the rows their pins would not touch the rails.
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} { odb::dbInst_destroy $inst }
  }

  # each supply net's shapes, taps and macros joined in one grid
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    judge [expr {![catch {check_power_grid -net $name}]}] supply_grid "grid of $name connected"
  }

  judge [expr {![catch {check_placement -verbose}]}] placement "macros and fixed cells legal"
}

puts "CHECK $design $stage $checks: $failures failed"
if {$failures} { exit 1 }
