# Hold ends by class, before and after a hold repair
# Before a repair, every end whose hold slack lies under the repair's margin is classed by where its path
# starts and ends. After it, each buffer that the repair added is charged to the class of the ends that it
# drives, so the report shows which kind of path took the buffers and how far its clocks stood apart.

proc hold_end_class {path_end} {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock_name [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_name $start_clock]}]
  set end_clock_name [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_name $end_clock]}]

  if {[file tail $end_name] eq "SI"} { return "scan shift hops" }
  if {$start_clock_name ne "" && $end_clock_name ne "" && $start_clock_name ne $end_clock_name} {
    return "$start_clock_name to $end_clock_name"
  }
  set end_port [get_ports -quiet $end_name]
  set start_port [get_ports -quiet $start_name]
  if {[llength $end_port] == 0} {
    set end_master [get_property [get_cells -of_objects $end_pin] ref_name]
    if {[string match fakeram7_* $end_master]} { return "SRAM inputs" }
    if {$end_master in $::block_names} { return "partition inputs" }
    if {[string match ICG* $end_master]} { return "clock gate enables" }
  }
  if {[llength $start_port] == 0} {
    set start_master [get_property [get_cells -of_objects $start_pin] ref_name]
    if {$start_master in $::block_names} { return "partition outputs into the spine" }
  }
  if {[llength $start_port]} {
    if {[string match phy_* $start_name]} { return "PHY lane inputs" }
    return "inputs from ports"
  }
  if {[llength $end_port]} { return "outputs to ports" }
  return "register to register"
}

# Ends under the margin, each with its class, slack, hold requirement and clock skew (ps), and the
# instances that stand before the repair.
proc record_hold_ends {margin_ps} {
  set ::hold_ends [dict create]
  set paths [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $paths {
    set end_name [get_full_name [get_property $path_end endpoint]]
    set slack [expr {[$path_end slack] * 1e12}]
    set requirement [expr {[$path_end margin] * 1e12}]
    set skew [expr {[$path_end clk_skew] * 1e12}]
    dict set ::hold_ends $end_name [list [hold_end_class $path_end] $slack $requirement $skew]
  }
  set ::hold_margin_ps $margin_ps

  # the worst path of each class in full
  set worst_of [dict create]
  dict for {end_name item} $::hold_ends {
    set class [lindex $item 0]
    if {![dict exists $worst_of $class] || [lindex $item 1] < [lindex [dict get $::hold_ends [dict get $worst_of $class]] 1]} {
      dict set worst_of $class $end_name
    }
  }
  set out [open $::build_dir/reports/[expr {[info exists ::stage_name] ? $::stage_name : "cts"}]_hold_worst.txt w]
  close $out
  dict for {class end_name} $worst_of {
    set pin [get_pins -quiet $end_name]
    if {![llength $pin]} { set pin [get_ports $end_name] }
    report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      >> $::build_dir/reports/[expr {[info exists ::stage_name] ? $::stage_name : "cts"}]_hold_worst.txt
  }
  set ::instances_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set ::instances_before [$inst getName] 1 }
  puts "HOLD CLASSES: [dict size $::hold_ends] ends under $margin_ps ps"
}

# the ends behind a new buffer, through the other new buffers
proc hold_buffer_ends {inst} {
  set ends {}
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return $ends }
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {![dict exists $::instances_before [$load getName]]} {
      lappend ends {*}[hold_buffer_ends $load]
    } else {
      lappend ends [$load getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] { lappend ends [$bterm getName] }
  return $ends
}

proc report_hold_classes {file} {
  array unset count
  dict for {end_name item} $::hold_ends {
    lassign $item class end_slack end_requirement end_skew
    if {![info exists count($class)]} {
      foreach key {failing total skew requirement buffers area} { set ${key}($class) 0 }
      set worst($class) 1e9
    }
    incr count($class)
    if {$end_slack < 0} {
      incr failing($class)
      set total($class) [expr {$total($class) + $end_slack}]
    }
    set worst($class) [expr {min($worst($class), $end_slack)}]
    set skew($class) [expr {$skew($class) + $end_skew}]
    set requirement($class) [expr {$requirement($class) + $end_requirement}]
  }

  # Each new buffer goes to the class of the first end behind it that was under the margin.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set unplaced 0
  foreach inst [$block getInsts] {
    if {[dict exists $::instances_before [$inst getName]]} continue
    set class ""
    foreach end [hold_buffer_ends $inst] {
      if {[dict exists $::hold_ends $end]} {
        set class [lindex [dict get $::hold_ends $end] 0]
        break
      }
    }
    if {$class eq ""} {
      # A buffer ahead of logic is charged to the first padded end in its fan-out.
      foreach pin [get_fanout -from [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] -endpoints_only -flat] {
        set end [get_full_name $pin]
        if {[dict exists $::hold_ends $end]} {
          set class [lindex [dict get $::hold_ends $end] 0]
          break
        }
      }
    }
    if {$class eq ""} {
      incr unplaced
      continue
    }
    set master [$inst getMaster]
    incr buffers($class)
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set out [open $file w]
  puts $out [format "hold ends of %s under %.0f ps before repair, and the buffers that repair added for them" $::design $::hold_margin_ps]
  puts $out [format "%-34s %7s %7s %9s %10s %9s %9s %8s %9s" class ends failing "worst ps" "total ns" "skew ps" "hold ps" buffers "area um2"]
  set sum_ends 0
  set sum_failing 0
  set sum_total 0.0
  set sum_buffers 0
  set sum_area 0.0
  foreach class [lsort [array names count]] {
    puts $out [format "%-34s %7d %7d %9.1f %10.2f %9.1f %9.1f %8d %9.1f" $class $count($class) $failing($class) \
      $worst($class) [expr {$total($class) / 1000.0}] [expr {$skew($class) / $count($class)}] \
      [expr {$requirement($class) / $count($class)}] $buffers($class) $area($class)]
    incr sum_ends $count($class)
    incr sum_failing $failing($class)
    set sum_total [expr {$sum_total + $total($class)}]
    incr sum_buffers $buffers($class)
    set sum_area [expr {$sum_area + $area($class)}]
  }
  puts $out [format "%-34s %7d %7d %9s %10.2f %9s %9s %8d %9.1f" "all classes" $sum_ends $sum_failing "" \
    [expr {$sum_total / 1000.0}] "" "" $sum_buffers $sum_area]
  puts $out "new cells that drive no end of the table: $unplaced"
  puts $out "skew is the mean launch clock arrival less the capture clock arrival, hold the end's mean hold requirement"
  close $out
  puts "HOLD CLASSES: [read [set in [open $file]]][close $in]"
}
