# Flat timing of d2drx with its four partitions, one mode and one corner a session
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "timing"}]
set spef_names {slow SS fast FF}

# The only cells that carry no signal pin are fillers, decaps and taps.
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
      if {!$signals} { lappend names [$master getName] }
    }
  }
  return $names
}

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}

# Netlist and parasitics of one level from the flow's layout, for a level without sign-off output,
# written into OUT as the sign-off command lays out its own
if {$step eq "parasitics"} {
  set layout $::env(LAYOUT)
  set out $::env(OUT)
  file mkdir $out/layout $out/parasitics

  read_kit_lefs
  foreach lib [corner_libs slow] { read_liberty $lib }
  foreach block $block_names { read_liberty [block_view $block lib slow] }
  read_def $layout
  set block [ord::get_db_block]
  write_verilog -remove_cells [physical_masters] $out/layout/final.v

  # A routed layout is extracted with the kit's rules. The technology LEF has no via resistance, so the
  # cut layers take the values of the kit's RC table, which is in kilohms.
  set routed [routed_nets $block]
  if {$routed > 0} {
    set in [open $platform/setRC.tcl]
    set table [read $in]
    close $in
    foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $table] {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/parasitics/SS.spef
    set source "extracted from the routing of $layout ($routed routed nets)"
  } else {
    set_wire_values
    estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
    set source "estimated from the placement of $layout, which has no routing"
  }

  # The kit has one set of extraction rules, so both corners read the same parasitics.
  file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
  set note [open $out/source.txt w]
  puts $note "$design: netlist written from $layout without its physical cells, parasitics $source"
  close $note
  puts "PARASITICS $design: $source"
  exit 0
}

# Timing session
# Each corner has a session of its own, as in sign-off, so that no corner's libraries meet another's.
set mode $::env(MODE)
set corner $::env(CORNER)
set top_dir $::env(TOP_DIR)
set partition_dir $::env(PARTITION_DIR)
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "rx_module"}]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set tag ${mode}_$corner
set spef [dict get $spef_names $corner].spef
set started [clock milliseconds]

foreach lib [corner_libs $corner] { read_liberty $lib }
read_verilog $top_dir/layout/final.v
read_verilog $partition_dir/layout/final.v
link_design $design

# Each copy of the partition takes the same parasitics under its own instance.
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
if {[llength $partitions] == 0} { error "no instance of $partition in $design" }
read_spef $top_dir/parasitics/$spef
foreach instance $partitions { read_spef -path $instance $partition_dir/parasitics/$spef }

# Constraints of the top, whose port budgets count from the tree's mean arrival. In a flat run that
# mean takes in the partitions' registers as well as the spine's.
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints ${design}_$mode.sdc]

# A tighter core period makes a bad input that must fail.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  set period $::env(CORE_PERIOD_PS)
  create_clock -name clk_core -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk_core]
  set_propagated_clock [get_clocks clk_core]
  puts "NOTE clk_core set to $period ps for this run"
}

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# Drivers with a load but no parasitics. Tie cells and ports without a wire are left out; any other is a
# net that no file described.
set unannotated {}
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
foreach name [lrange [split [string trim $text] \n] 1 end] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { lappend unannotated $name }
}

# Registers by name, from one list of all of them. Their names hold brackets, so they are matched here
# and not by a query.
set register_cells [all_registers -cells]
set register_names [lmap cell $register_cells { get_full_name $cell }]
proc registers {args} {
  set found {}
  foreach pattern $args {
    foreach position [lsearch -all -glob $::register_names $pattern] { lappend found [lindex $::register_cells $position] }
  }
  if {![llength $found]} { error "no register matches $args" }
  return $found
}

# the data pins of such registers, so that a bus's figure leaves out the scan chain's hops
proc data_inputs {args} {
  get_pins -of_objects [registers {*}$args] -filter "lib_pin_name == D"
}

proc phy_pins {index} {
  set names [list "phy_rx_ready\[$index\]"]
  for {set bit [expr {$index * 288}]} {$bit < ($index + 1) * 288} {incr bit} { lappend names "phy_rx_data\[$bit\]" }
  get_ports $names
}

proc partition_pins {instance names} {
  set pins [get_pins [lmap name $names { string cat $instance / $name }]]
  if {![llength $pins]} { error "no pin of $instance matches $names" }
  return $pins
}

# Worst slack and its end points of the paths that the options select, or {} when none is timed.
proc worst {side options} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$options]
  set best {}
  foreach end $ends {
    if {$best eq "" || [$end slack] < [$best slack]} { set best $end }
  }
  if {$best eq ""} { return {} }
  list [ps [$best slack]] [get_full_name [[[$best path] start_path] pin]] [get_full_name [[$best path] pin]] $best
}

set tsv [open $report_dir/flat_$tag.tsv w]
set paths [open $report_dir/flat_${tag}_paths.txt w]
set failed 0
proc record {kind name side options} {
  set result [worst $side $options]
  if {$result eq ""} {
    puts $::tsv [join [list $kind $name $side - - -] \t]
    return ""
  }
  lassign $result slack from to end
  puts $::tsv [join [list $kind $name $side $slack $from $to] \t]
  if {![info exists ::worst_of($kind,$side)] || $slack < [lindex $::worst_of($kind,$side) 0]} {
    set ::worst_of($kind,$side) [list $slack $name]
  }
  puts $::paths "# $kind $name, [expr {$side eq "max" ? "setup" : "hold"}]"
  with_output_to_variable text [list report_checks -path_delay $side {*}$options -format full_clock_expanded]
  puts $::paths $text
  return $slack
}

# whole design, with the count of failing end points, against the floors that the run asks for (ps)
set floor(max) [expr {[info exists ::env(SETUP_FLOOR_PS)] && $::env(SETUP_FLOOR_PS) ne "" ? $::env(SETUP_FLOOR_PS) : 0}]
set floor(min) [expr {[info exists ::env(HOLD_FLOOR_PS)] && $::env(HOLD_FLOOR_PS) ne "" ? $::env(HOLD_FLOOR_PS) : 0}]
foreach side {max min} {
  set slack [record all design $side {}]
  if {$slack ne "" && $slack < $floor($side)} { set failed 1 }
  set totals($side) $slack
  set failing($side) [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
}

# path groups, one per capture clock besides the asynchronous and max-delay groups
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set path [$end path]
    puts $tsv [join [list group [$end path_group] $side [ps [$end slack]] [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]] \t]
  }
}

# Spine buses, hop by hop, for each partition copy. Each entry is the bus, the hop, and a command that
# gives the path options, in which $instance and $index stand for the copy.
set hops {
  {phy_lanes "PHY pins to boundary register" {list -from [phy_pins $index] -to [data_inputs u_phy_boundary.*]}}
  {phy_lanes "boundary register to lane station" {list -from [registers u_phy_boundary.*] -to [data_inputs u_lane_station_$index.*]}}
  {phy_lanes "lane station to partition input registers" {list -from [registers u_lane_station_$index.*] -through [partition_pins $instance {lane_data* lane_ready}]}}
  {payload "partition to payload station" {list -through [partition_pins $instance payload_*] -to [data_inputs u_payload_station_$index.*]}}
  {payload "payload station to fabric output register" {list -from [registers u_payload_station_$index.*] -to [data_inputs u_fabric_merge.*]}}
  {commands "flit counter and sequencer to partition" {list -from [registers u_flit_counter.* u_sparing_sequencer.*] -through [partition_pins $instance {align_start align_point flit_sync flit_number* repair_map* repair_flit* repair_load}]}}
  {results "partition to control station" {list -through [partition_pins $instance {align_done align_fail* repair_applied spare_candidate* window_end}] -to [data_inputs u_control_station_$index.*]}}
  {results "control station to sequencer and register port" {list -from [registers u_control_station_$index.*] -to [data_inputs u_sparing_sequencer.* u_register_port.*]}}
  {register_bus "register bridge to partition" {list -through [partition_pins $instance {bus_valid bus_addr* bus_epoch}]}}
  {configuration "configuration registers to partition" {list -through [partition_pins $instance cfg_*]}}
  {register_bus "partition to register bridge" {list -through [partition_pins $instance {bus_ready bus_rvalid bus_rdata* bus_error bus_repoch}]}}
  {reset "reset pipeline to partition" {list -through [partition_pins $instance rst_n]}}
  {scan "scan inputs to partition" {list -through [partition_pins $instance {scan_in* scan_en}]}}
  {scan "partition to scan outputs" {list -through [partition_pins $instance scan_out*]}}
  {inside "inside the partition" {list -from [registers $instance/*] -to [registers $instance/*]}}
}
set spine_hops {
  {payload "fabric output register to pins" {list -from [registers u_fabric_merge.*] -to [get_ports fab_*]}}
  {sideband "pins to sideband port" {list -from [get_ports {sb_rx_valid sb_rx_data[*] sb_tx_ready}] -to [data_inputs u_sideband_port.*]}}
  {sideband "sideband port to pins" {list -to [get_ports {sb_rx_ready sb_tx_valid sb_tx_data[*]}]}}
  {sideband "sideband port to sequencer" {list -from [registers u_sideband_port.*] -to [data_inputs u_sparing_sequencer.*]}}
  {sideband "sequencer to sideband port" {list -from [registers u_sparing_sequencer.*] -to [data_inputs u_sideband_port.*]}}
}

foreach side {max min} {
  foreach hop $hops {
    lassign $hop bus name options
    foreach instance $partitions {
      set index [lsearch $partitions $instance]
      record $bus "$name, $instance" $side [eval $options]
    }
  }
  foreach hop $spine_hops {
    lassign $hop bus name options
    record $bus $name $side [eval $options]
  }
}

# Partition port budgets
# A partition pin's flat slack is split where the partition's own constraints put its budget. An
# input's spine side runs from the spine's register to the pin and its partition side on to the
# partition's register, and outputs are the mirror. The net that crosses the pin counts to the spine side,
# so an input's arrival is read at the partition's first cell on that net and an output's at the
# partition cell that drives it. The partition side carries the clock uncertainty, as in the
# partition's own timing, and the reconvergence credit stays with the side that captures.
set budget_groups {
  lane_inputs {lane_data* lane_ready}
  payload_outputs payload_*
  control_inputs {rst_n align_start align_point flit_sync flit_number* repair_map* repair_flit* repair_load bus_valid bus_addr* bus_epoch}
  configuration_inputs cfg_*
  control_outputs {align_done align_fail* repair_applied lane_grade* spare_candidate* window_end bus_ready bus_rvalid bus_rdata* bus_error bus_repoch}
  scan {scan_in* scan_en scan_out*}
}

# The partition's mode constraints are read in an interpreter of their own, in which a port query
# returns its patterns and the delay and uncertainty commands note their values. Every other command
# does nothing there.
proc partition_constraints {file} {
  set reader [interp create]
  $reader eval [list set constraints_dir [file dirname [file normalize $file]]]
  $reader eval {
    set notes {}
    rename source tcl_source
    proc source {file} {
      if {[string match $::constraints_dir/* [file normalize $file]]} { uplevel #0 [list tcl_source $file] }
    }
    proc unknown {args} { return "" }
    proc get_ports {patterns} { list ports $patterns }
    proc at_mean_arrival {clock} { list -clock $clock }
    proc note {kind words} {
      set values {}
      for {set index 0} {$index < [llength $words] - 1} {incr index} {
        set word [lindex $words $index]
        if {$word in {-max -min -setup -hold}} { dict set values $word [lindex $words [incr index]] }
      }
      if {![dict size $values]} {
        foreach option [expr {$kind eq "uncertainty" ? {-setup -hold} : {-max -min}}] { dict set values $option [lindex $words end-1] }
      }
      lappend ::notes [list $kind $values [lindex $words end]]
    }
    proc set_input_delay {args} { note input $args }
    proc set_output_delay {args} { note output $args }
    proc set_clock_uncertainty {args} { note uncertainty $args }
  }
  $reader eval [list tcl_source $file]
  set notes [$reader eval {set notes}]
  interp delete $reader
  return $notes
}

set notes [partition_constraints [file join $root_dir constraints ${partition}_$mode.sdc]]
set first [lindex $partitions 0]
foreach note $notes {
  lassign $note kind values target
  if {$kind eq "uncertainty"} {
    foreach {option value} $values { set uncertainty([string range $option 1 end]) $value }
    continue
  }
  if {[lindex $target 0] ne "ports"} continue
  foreach pin [get_pins -quiet [lmap pattern [lindex $target 1] { string cat $first / $pattern }]] {
    set port [string range [get_full_name $pin] [string length $first/] end]
    foreach {option value} $values { set budget($port,[string range $option 1 end]) $value }
  }
}

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e9} }

# The budgets count from the clock at the copy's reference register. Where the partition has sign-off
# output, the register is the one that its own sign-off chose for this mode (the register nearest the
# mean arrival at every corner, named in its effective constraints), so both sides use one reference.
# Otherwise it is the register nearest the mean in this session. Its late arrival is taken for a setup
# launch and a hold capture and its early one otherwise, so the spread on the partition's own clock
# branch stays on the partition side, as in its sign-off.
set signoff_corner [dict get $spef_names $corner]
set chosen_reference ""
set effective $partition_dir/timing/$mode/$signoff_corner/effective.sdc
if {[file exists $effective]} {
  set in [open $effective]
  set text [read $in]
  close $in
  set names [lsort -unique [lmap {match name} [regexp -all -inline {set_input_delay [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] { set name }]]
  if {[llength $names] != 1} { error "expected one reference register in $effective, found [llength $names]" }
  set chosen_reference [lindex $names 0]
}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set instance [lindex [split $name /] 0]
  if {[regexp {^u_(lane|payload|control)_station_(\d+)\.} $name -> kind index]} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend station_arrivals($index) [expr {($early + $late) / 2.0}]
      lappend station_arrivals($index,$kind) [expr {($early + $late) / 2.0}]
    }
    continue
  }
  if {$instance ni $partitions} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} continue
  lappend clock_arrivals($instance) [list $name [expr {($early + $late) / 2.0}] $early $late]
}
foreach instance $partitions {
  set times [lmap entry $clock_arrivals($instance) { lindex $entry 1 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$chosen_reference ne ""} {
    set found [lsearch -inline -exact -index 0 $clock_arrivals($instance) $instance/$chosen_reference]
    if {$found eq ""} { error "the partition's reference register $chosen_reference has no clock arrival in $instance" }
    lassign $found name midway early late
    set how "as the partition's sign-off chose it"
  } else {
    set ranked [lmap entry $clock_arrivals($instance) { list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name midway early late
    set how "nearest the mean in this session"
  }
  set reference($instance) [list $name $early $late $mean [llength $times] $how]
}

# The top's tree up to the copy's clock pin is common to the reference register and to every register
# of the partition, so the partition's own sign-off, which starts its clock at that pin, never sees its
# early and late spread. The split charges that spread to the spine side, which the top's own timing
# of the partition's pins pays as well.
foreach instance $partitions {
  set driver {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $instance/clk_core]] -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} { lappend driver $pin }
  }
  if {[llength $driver] != 1} { error "$instance/clk_core has [llength $driver] drivers" }
  set early [get_property $driver arrival_min_rise]
  set late [get_property $driver arrival_max_rise]
  if {![finite $early] || ![finite $late]} { error "no clock arrival at the driver of $instance/clk_core" }
  set spread($instance) [expr {$late - $early}]
}


# the largest or smallest (pick) of the pins' rise and fall figures, or "" when none is timed
proc pin_time {pins property pick} {
  set values {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {[finite $value]} { lappend values $value }
    }
  }
  if {![llength $values]} { return "" }
  tcl::mathfunc::$pick {*}$values
}

proc keep_worst {key slack pin} {
  if {![info exists ::budget_worst($key)] || $slack < [lindex $::budget_worst($key) 0]} {
    set ::budget_worst($key) [list [format %.1f $slack] $pin]
  }
}

set core_period [get_property [get_clocks clk_core] period]
foreach {group patterns} $budget_groups {
  foreach instance $partitions {
    lassign $reference($instance) - reference_early reference_late
    set top_spread $spread($instance)
    foreach pin [partition_pins $instance $patterns] {
      set name [get_full_name $pin]
      set port [string range $name [string length $instance/] end]
      set direction [get_property $pin direction]
      if {![info exists budget($port,max)] || ![info exists budget($port,min)]} { error "$port has no budget in the partition's constraints" }
      set crossing [get_pins -of_objects [[$pin term] net] -filter "direction == $direction"]
      set arrival_max [pin_time $crossing arrival_max max]
      set required_max [pin_time $crossing required_max min]
      set arrival_min [pin_time $crossing arrival_min min]
      set required_min [pin_time $crossing required_min max]
      # A pin counts only where the flat run times a path through it.
      set timed_max [expr {[finite $arrival_max] && [finite $required_max]}]
      set timed_min [expr {[finite $arrival_min] && [finite $required_min]}]
      if {$direction eq "input"} {
        if {$timed_max} {
          set launch [expr {$reference_late - $top_spread + $budget($port,max)}]
          keep_worst $group,$instance,max,spine [expr {$launch - $arrival_max}] $name
          keep_worst $group,$instance,max,partition [expr {$required_max - $launch}] $name
        }
        if {$timed_min} {
          set launch [expr {$reference_early + $top_spread + $budget($port,min)}]
          keep_worst $group,$instance,min,spine [expr {$arrival_min - $launch}] $name
          keep_worst $group,$instance,min,partition [expr {$launch - $required_min}] $name
        }
      } else {
        if {$timed_max} {
          set capture [expr {$core_period + $reference_early + $top_spread - $uncertainty(setup) - $budget($port,max)}]
          keep_worst $group,$instance,max,spine [expr {$required_max - $capture}] $name
          keep_worst $group,$instance,max,partition [expr {$capture - $arrival_max}] $name
        }
        if {$timed_min} {
          set capture [expr {$reference_late - $top_spread + $uncertainty(hold) - $budget($port,min)}]
          keep_worst $group,$instance,min,spine [expr {$capture - $required_min}] $name
          keep_worst $group,$instance,min,partition [expr {$arrival_min - $capture}] $name
        }
      }
    }
    foreach side {max min} {
      foreach part {spine partition} {
        set key $group,$instance,$side,$part
        if {[info exists budget_worst($key)]} {
          lassign $budget_worst($key) slack pin
          set port [string range $pin [string length $instance/] end]
          puts $tsv [join [list budget_$part "$group, $instance" $side $slack $pin [format %.1f $budget($port,$side)]] \t]
          if {![info exists budget_worst($group,$side,$part)] || $slack < [lindex $budget_worst($group,$side,$part) 0]} {
            set budget_worst($group,$side,$part) [list $slack $instance]
          }
        } else {
          puts $tsv [join [list budget_$part "$group, $instance" $side - - -] \t]
        }
      }
    }
  }
}

close $tsv
close $paths

# summary
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set verdict [expr {$failed || [llength $unannotated] ? "FAIL" : "PASS"}]
set summary [open $report_dir/flat_$tag.txt w]
foreach channel [list stdout $summary] {
  puts $channel "flat $design $mode $corner: [llength $partitions] copies of $partition, [llength [get_cells *]] top cells"
  puts $channel "  top: [file normalize $top_dir], partition: [file normalize $partition_dir]"
  foreach dir [list $top_dir $partition_dir] {
    if {[file exists $dir/source.txt]} { puts $channel "  [string trim [read [set in [open $dir/source.txt]]][close $in]]" }
  }
  if {[llength $unannotated]} { puts $channel "  [llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]" }
  foreach bus {phy_lanes payload commands results register_bus configuration sideband reset scan inside} {
    set line [format "  %-13s" $bus]
    foreach side {max min} label {setup hold} {
      if {[info exists worst_of($bus,$side)]} {
        lassign $worst_of($bus,$side) slack name
        append line [format " %s %7s ps (%s)" $label $slack $name]
      }
    }
    puts $channel $line
  }
  puts $channel "  partition budgets, worst of the copies (ps): spine side, partition side"
  puts $channel "  (an input's spine side is its reference clock plus budget less its arrival at the first partition\
    cell on its net, and its partition side is the flat slack less the spine side. Outputs are the mirror.)"
  foreach {group patterns} $budget_groups {
    set values [lsort -unique -real [lmap pin [partition_pins $first $patterns] {
      set budget([string range [get_full_name $pin] [string length $first/] end],max)
    }]]
    set line [format "  %-20s %6s" $group [join [lmap value $values { format %.1f $value }] /]]
    foreach side {max min} label {setup hold} {
      append line " $label"
      foreach part {spine partition} {
        if {[info exists budget_worst($group,$side,$part)]} {
          lassign $budget_worst($group,$side,$part) slack instance
          append line [format " %7s (%s)" $slack $instance]
        } else {
          append line [format " %7s %12s" - ""]
        }
      }
    }
    puts $channel $line
  }
  foreach instance $partitions {
    lassign $reference($instance) name early late mean count how
    puts $channel [format "  budget reference of %s: %s (%s), clock at %.1f to %.1f ps (mean of %d registers %.1f ps), top's spread at the clock pin %.1f ps" \
      $instance $name $how $early $late $count $mean $spread($instance)]
  }
  proc average {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
  foreach instance $partitions {
    regexp {(\d+)$} $instance -> index
    if {![info exists station_arrivals($index)]} continue
    lassign $reference($instance) - - - mean
    set line [format "  clock of %s's stations: mean %.1f ps, %+.1f ps against the partition's registers" $instance \
      [average $station_arrivals($index)] [expr {[average $station_arrivals($index)] - $mean}]]
    foreach kind {lane payload control} {
      if {[info exists station_arrivals($index,$kind)]} {
        append line [format ", %s %+.1f" $kind [expr {[average $station_arrivals($index,$kind)] - $mean}]]
      }
    }
    puts $channel $line
  }
  puts $channel "FLAT $mode $corner: setup $totals(max) ps (floor $floor(max), $failing(max) failing),\
    hold $totals(min) ps (floor $floor(min), $failing(min) failing), $verdict ([format %.0f $seconds] s)"
}
close $summary
exit [expr {$verdict eq "PASS" ? 0 : 1}]
