# Clock tree, port budgets against the built tree, setup and hold repair
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design.tcl
source $flow_dir/hold_classes.tcl
load_checkpoint place

# The SRAMs' clock pins are taken off the clock net while the tree is built, so the builder gives them
# no early macro branch, and hung back on the nearest leaf afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set root_net [$clock_pin getNet]
  lappend sram_clocks [list $clock_pin $root_net]
  if {![info exists sram_sibling_flops([$root_net getName])]} {
    set sram_sibling_flops([$root_net getName]) [dict create]
    foreach iterm [$root_net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        dict set sram_sibling_flops([$root_net getName]) [[$iterm getInst] getName] 1
      }
    }
  }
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

# Without a planned lead, each SRAM takes the nearest leaf net of its own clock. Only flops that shared
# the SRAM's net before the tree are candidates: a leaf behind a clock gate would gate the SRAM's clock
# too.
foreach item [expr {[info exists sram_clock_lead] ? {} : $sram_clocks}] {
  lassign $item clock_pin root_net
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $sram_sibling_flops([$root_net getName]) [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set leaves [$net getName] [list $net [$iterm getInst]] }
    }
  }
  set box [[$clock_pin getInst] getBBox]
  set nearest $root_net
  set nearest_driver NULL
  set best 1e18
  dict for {name leaf} $leaves {
    lassign $leaf net driver
    set driver_box [$driver getBBox]
    set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
      set nearest_driver $driver
    }
  }
  $clock_pin connect $nearest

  # The SRAM's clock pin loads its leaf like several flops, and a leaf sized for flops alone left 21
  # clock pins at 62 ps of slew against the 60 ps limit, so the leaf takes the largest clock buffer.
  if {$nearest_driver ne "NULL"} {
    $nearest_driver swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  }
}

foreach item $early_pins {
  lassign $item clock_pin root_net
  $clock_pin connect $root_net
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# Trees against each other
# The tree builder balances each clock on its own, and a partition by the insertion delay of its
# latest register. Sinks that the settings name are delayed by a chain of clock buffers until their
# registers meet the spine's clk_core registers on average at the slow corner: clk_reg's tree, which
# hangs behind the divider ahead of clk_core's tree, and each partition by the mean of its view's
# earliest and latest insertion delay. Where the settings name stations, a partition meets the mean of
# its own stations' registers instead, since its port budgets count from its mean and those registers
# are the ones that launch and capture at its pins. Both corners are reported.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk_core arrival at $pin" }
  expr {($early + $late) / 2.0}
}

# the view's earliest and latest insertion delay of a rising edge, at its smallest input slew
proc view_insertion {block_name corner} {
  if {![info exists ::insertion($block_name,$corner)]} {
    set in [open [block_view $block_name lib $corner]]
    set text [read $in]
    close $in
    set first_values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;[^"]*"([-0-9.]+)} $text]
    set values [lmap {match value} $first_values { set value }]
    if {[llength $values] != 2} { error "no insertion delay in the $corner view of $block_name" }
    set ::insertion($block_name,$corner) [expr {[tcl::mathop::+ {*}$values] / 2.0}]
  }
  return $::insertion($block_name,$corner)
}

# one clock buffer more in front of a load pin, or behind a driver pin
proc delay_clock {pin side name} {
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  if {$side eq "load"} {
    set cell [insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins $pin] -location $location \
      -buffer_name ${name}_delay -net_name ${name}_delay]
  } else {
    set cell [insert_buffer -buffer_cell $::clock_delay_cell -net [get_nets -of_objects [get_pins $pin]] -location $location \
      -buffer_name ${name}_delay -net_name ${name}_delay]
  }
  set_dont_touch $cell
  estimate_parasitics -placement
}

# Buffers go in until the gap is under half a buffer's delay. A partition takes no buffer that would
# cost the paths that it launches their setup slack, as its outputs that run across the whole spine to
# the north pins (scan_out of the near pair) would lose it.
proc worst_launch_slack {cell} {
  set paths [find_timing_paths -path_delay max -from [get_cells $cell]]
  if {![llength $paths]} { return 1e9 }
  sta::time_sta_ui [[lindex $paths 0] slack]
}

proc close_clock_gap {name pin side measure {launcher ""} {target_measure ""}} {
  if {$target_measure eq ""} { set target_measure [list mean_clock_arrival clk_core] }
  set target [{*}$target_measure slow]
  set before [{*}$measure slow]
  set gap [expr {$target - $before}]
  set floor [expr {$launcher eq "" ? -1e9 : min(0.0, [worst_launch_slack $launcher])}]
  set count 0
  set stop ""
  while {$gap > $::clock_buffer_step / 2 && $count < 20} {
    if {$launcher ne "" && [worst_launch_slack $launcher] - $::clock_buffer_step < $floor} {
      set stop ", stopped by the setup slack of its outputs"
      break
    }
    delay_clock $pin $side $name
    incr count
    set ::clock_buffer_step [expr {([{*}$measure slow] - $before) / $count}]
    set gap [expr {$target - [{*}$measure slow]}]
  }
  set fast_gap [expr {[{*}$target_measure fast] - [{*}$measure fast]}]
  set against [expr {[lindex $target_measure 0] eq "mean_clock_arrival" ? "clk_core's registers" : "its stations"}]
  puts [format "CLOCK BALANCE: %s %d buffers, %.1f ps before %s at the slow corner (was %.1f), %.1f at the fast%s" \
    $name $count $gap $against [expr {$target - $before}] $fast_gap $stop]
}

# mean arrival at the registers of a copy's stations, the station patterns' * standing for its number
proc station_arrival {index corner} {
  set times {}
  foreach pattern $::stations {
    foreach pin [get_pins -quiet [string map [list * $index] $pattern].*/CLK] {
      if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      lappend times [clock_arrival [get_full_name $pin] $corner]
    }
  }
  if {![llength $times]} { error "no station register of copy $index" }
  expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

set dbu [$block getDbUnitsPerMicron]
set clock_buffer_step 0.0
read_constraints
estimate_parasitics -placement

# In the shift mode the test mux passes clk_core on to clk_reg's tree. Its input hangs on the port's own
# net, as the divider does, behind clock buffers that stand in for the divider's clock-to-output delay,
# so that clk_reg's registers are clocked in the shift mode about where they are in the functional one.
if {[info exists test_clock_delay]} {
  dict for {pin count} $test_clock_delay {
    for {set index 0} {$index < $count} {incr index} { delay_clock $pin load test_clock_$index }
  }
}
if {[info exists delayed_clocks]} {
  dict for {clock pin} $delayed_clocks {
    close_clock_gap $clock $pin driver [list mean_clock_arrival $clock]
  }
}
if {[info exists delayed_partitions] && $delayed_partitions} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $block_names} continue
    set pin [$inst getName]/$partition_clock_pin
    set master [[$inst getMaster] getName]
    set target_measure ""
    if {[info exists stations] && [regexp {(\d+)$} [$inst getName] -> index]} {
      set target_measure [list station_arrival $index]
    }
    close_clock_gap [$inst getName] $pin load [list apply {{pin master corner} {
      expr {[clock_arrival $pin $corner] + [view_insertion $master $corner]}
    }} $pin $master] [$inst getName] $target_measure
  }
}

# SRAM clocks planned against their writers
# The SRAMs' inputs need 50 ps of hold, and on a leaf of the tree an SRAM was clocked about 50 ps after
# the registers that write into it. Where the settings give a lead, each SRAM gets a clock buffer of its
# own, driven from the net of its clock's tree (behind no gate) at which the SRAM's clock arrives closest
# to sram_clock_lead ahead of the mean arrival of its writers at the slow corner. The read data then
# leave earlier too, and the writers' paths give up that lead from their setup slack.
if {[info exists sram_clock_lead]} {
  foreach item $sram_clocks {
    lassign $item clock_pin root_net
    set sram [$clock_pin getInst]
    set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
    set writers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set cell [get_cells -of_objects $start]
      if {[llength $cell] && [string match SDFH* [get_property $cell ref_name]]} { lappend writers [get_full_name $cell]/CLK }
    }
    set writers [lsort -unique $writers]
    if {![llength $writers]} { error "no register writes into [$sram getName]" }
    set writer_arrival [expr {[tcl::mathop::+ {*}[lmap pin $writers { clock_arrival $pin slow }]] / double([llength $writers])}]
    set target [expr {$writer_arrival - $sram_clock_lead}]

    # candidate nets of the SRAM's own tree, nearest in arrival first
    set box [$sram getBBox]
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match "clkbuf_*_[$root_net getName]" [$inst getName]]} continue
      set output NULL
      foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
      set arrival [clock_arrival [$inst getName]/[[$output getMTerm] getName] slow]
      set inst_box [$inst getBBox]
      set distance [expr {(abs([$inst_box xMin] - [$box xMin]) + abs([$inst_box yMin] - [$box yMin])) / double($dbu)}]
      lappend candidates [list $arrival [$output getNet] $distance]
    }

    # The buffer's delay into the SRAM's clock pin is measured on a first choice and the net chosen again
    # with it, twice.
    set pin_name [$sram getName]/[[$clock_pin getMTerm] getName]
    set buffer_delay $sram_clock_buffer_delay
    set cell ""
    for {set round 0} {$round < 3} {incr round} {
      set ranked [lsort -real -index 0 [lmap candidate $candidates {
        lassign $candidate arrival net distance
        list [expr {abs($arrival + $buffer_delay + $distance * $sram_clock_wire_delay - $target)}] $net $arrival $distance
      }]]
      lassign [lindex $ranked 0] cost net net_arrival distance
      if {$cell eq ""} {
        $clock_pin connect $net
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set cell [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin_name] -location $location \
          -buffer_name [$sram getName]_clock_delay -net_name [$sram getName]_clock_delay]
      } else {
        set input [[sta::sta_to_db_inst $cell] findITerm A]
        $input disconnect
        $input connect $net
      }
      estimate_parasitics -placement
      set buffer_delay [expr {[clock_arrival $pin_name slow] - $net_arrival - $distance * $sram_clock_wire_delay}]
    }
    set_dont_touch $cell
    estimate_parasitics -placement
    puts [format "SRAM CLOCK: %s at %.1f ps, %.1f ps ahead of its %d writers (mean %.1f) at the slow corner, %.1f at the fast, from %s" \
      [$sram getName] [clock_arrival $pin_name slow] [expr {$writer_arrival - [clock_arrival $pin_name slow]}] [llength $writers] \
      $writer_arrival [expr {[tcl::mathop::+ {*}[lmap pin $writers { clock_arrival $pin fast }]] / double([llength $writers]) - [clock_arrival $pin_name fast]}] [$net getName]]
  }
}

# Output registers clocked late
# Where the settings name output ports, the registers that launch into them get clock buffers of their
# own behind their leaf, so that their outputs hold past the budget's edge without delay cells in the data
# path.
if {[info exists late_output_ports]} {
  set registers {}
  foreach start [get_fanin -to [get_ports $late_output_ports] -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {[llength $cell] && [string match SDFH* [get_property $cell ref_name]]} { dict set registers [get_full_name $cell] 1 }
  }
  set clock_pins [lmap name [dict keys $registers] { string cat $name /CLK }]
  if {![llength $clock_pins]} { error "no register launches into $late_output_ports" }
  proc mean_arrival {pins corner} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $corner }]] / double([llength $pins])}
  }
  set before [list [mean_arrival $clock_pins slow] [mean_arrival $clock_pins fast]]
  set leaves [dict create]
  foreach pin $clock_pins { dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin }
  set count 0
  dict for {net pins} $leaves {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
    }
    for {set index 0} {$index < $late_output_buffers} {incr index} {
      set cell [insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name output_clock_delay -net_name output_clock_delay]
      set_dont_touch $cell
      incr count
    }
  }
  estimate_parasitics -placement
  puts [format "LATE OUTPUT REGISTERS: %d registers on %d leaves behind %d clock buffers, %.1f ps later at the slow corner, %.1f at the fast" \
    [llength $clock_pins] [dict size $leaves] $count [expr {[mean_arrival $clock_pins slow] - [lindex $before 0]}] \
    [expr {[mean_arrival $clock_pins fast] - [lindex $before 1]}]]
}

# Port budgets now count from the tree's mean arrival.
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin [dict get $setup_margins cts]
record_hold_ends [dict get $hold_margins cts]
repair_hold [dict get $hold_margins cts] [hold_setup_guard cts]
report_hold_classes $build_dir/reports/cts_hold_classes.txt
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.txt
report_stage cts
save_checkpoint cts
