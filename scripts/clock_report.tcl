# Clock tree report of one level: insertion delay and skew of each clock at the slow corner.
# DESIGN, BUILD_DIR and DEF name the level, its build folder (beside its partitions' folders) and the layout.
# SDC defaults to the level's functional constraints and SPEF to placement estimates. PARTITION_INSERTION
# gives the partitions' own mean insertion delay in ps, from their report, for the estimate of their flops.
set design $::env(DESIGN)
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set def_file $::env(DEF)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root_dir/constraints/${design}_func.sdc"}]

read_kit_lefs
foreach lib [corner_libs slow] { read_liberty $lib }
foreach block $block_names { read_liberty [block_view $block lib slow] }
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  set_wire_values
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set failures 0
proc judge {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} { incr ::failures }
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $high [expr {$high - $low}]
}

# net of a clock's source, a port or a cell pin
proc root_net {source} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
  if {$bterm ne "NULL"} { return [[$bterm getNet] getName] }
  return [get_full_name [get_nets -of_objects $source]]
}

# Registers that drive a generated clock, such as a divider, are part of the clock's source. They
# may take their clock ahead of the tree, so they are shown apart from the tree's sinks.
proc registers_behind {iterm depth} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} { return [list [$inst getName]] }
  if {$depth == 0} { return {} }
  set found {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    foreach driver [[$input getNet] getITerms] {
      if {[$driver isOutputSignal]} { lappend found {*}[registers_behind $driver [expr {$depth - 1}]] }
    }
  }
  return $found
}
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    set iterm [sta::sta_to_db_pin $source]
    if {$iterm eq "NULL" || [$iterm getInst] eq "NULL"} continue
    lappend dividers {*}[registers_behind $iterm 4]
  }
}

# Sinks are the clock pins of edge-triggered registers, SRAMs and partitions. Clock gates are timed
# as enables and are left out. The insertion delay is the late rising arrival at the sink, derated.
puts "clock tree of $design from [file tail $def_file], slow corner, $parasitics"
puts [format "%-12s %-11s %6s %8s %8s %8s %8s" clock sinks count min_ps mean_ps max_ps spread_ps]
set register_mean {}
set claimed {}
# A divided clock's registers also show under its master, so generated clocks claim theirs first.
foreach clock [lsort -command {apply {{a b} { expr {[get_property $b is_generated] - [get_property $a is_generated]} }}} [all_clocks]] {
  set name [get_name $clock]
  set root_nets [lmap source [get_property $clock sources] { root_net $source }]
  set groups {}
  set unclocked 0
  set on_root 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[dict exists $claimed [get_full_name $pin]]} continue
    dict set claimed [get_full_name $pin] 1
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set group [expr {$master in $block_names ? "partitions" : [string match fakeram* $master] ? "srams" : "registers"}]
    if {[get_full_name $cell] in $dividers} { set group dividers }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
      incr unclocked
      continue
    }
    if {$group ne "dividers" && [get_full_name [get_nets -of_objects $pin]] in $root_nets} { incr on_root }
    dict lappend groups $group $value
  }
  if {![dict size $groups]} {
    puts "$name reaches no register here"
    continue
  }
  dict for {group values} $groups {
    puts [format "%-12s %-11s %6d %8.1f %8.1f %8.1f %8.1f" $name $group {*}[summary $values]]
  }

  # A partition's own flops follow its clock pin by the partition's insertion delay.
  if {[dict exists $groups partitions] && [info exists ::env(PARTITION_INSERTION)]} {
    set estimate [lmap value [dict get $groups partitions] { expr {$value + $::env(PARTITION_INSERTION)} }]
    puts [format "%-12s %-11s %6d %8.1f %8.1f %8.1f %8.1f  (estimate: pin + %s ps inside)" $name "part.flops" \
      {*}[summary $estimate] $::env(PARTITION_INSERTION)]
    if {[dict exists $groups registers]} {
      set mixed [concat [dict get $groups registers] $estimate]
      puts [format "%-12s %-11s %6d %8.1f %8.1f %8.1f %8.1f  (estimate)" $name "all flops" {*}[summary $mixed]]
    }
  }
  if {[dict exists $groups registers]} {
    dict set register_mean $name [lindex [summary [dict get $groups registers]] 2]
  }

  judge [expr {$unclocked == 0}] "$name: $unclocked sinks without a propagated clock arrival"
  judge [expr {$on_root == 0}] "$name: $on_root sinks hang on the clock's root net, without a tree"
}

# skew on the timed register pairs, as OpenSTA reports it
report_clock_skew -setup
report_clock_skew -hold

dict for {name mean} $register_mean {
  puts [format "mean register insertion delay of %s: %.1f ps" $name $mean]
}
puts "CLOCK REPORT $design: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} { exit 1 }
