# Holds a placed level and its flow settings to the floorplan and scan targets of the specification.
# DESIGN, BUILD_DIR and SETTINGS name the level, its build folder and the settings file to judge.
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set settings $::env(SETTINGS)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $settings

set failures 0
proc judge {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} { incr ::failures }
}

read_kit_lefs
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]

# targets of the specification
set target_utilization 0.52
set target_chains [dict get {rx_module 8 d2drx 8} $design]
set target_top_layer [dict get {rx_module M6 d2drx M7} $design]
set target_channel 12.0

# settings against the targets
judge [expr {$scan_chains == $target_chains}] "scan chain setting $scan_chains is $target_chains"
judge [expr {[lindex [split $signal_layers -] end] eq $target_top_layer && $top_routing_layer eq $target_top_layer}] \
  "signal layers $signal_layers end on $target_top_layer"
judge [expr {[$block getMaxRoutingLayer] == [[[$block getTech] findLayer $target_top_layer] getRoutingLevel]}] \
  "database routes up to $target_top_layer"

# every instance placed
set unplaced [llength [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : [$inst getName]} }]]
judge [expr {$unplaced == 0}] "$unplaced instances unplaced"

proc pin_box {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}

proc pin_edge {bterm} {
  lassign [pin_box $bterm] x0 y0 x1 y1
  set die $::die
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y0 <= [$die yMin]} { return south }
  if {$y1 >= [$die yMax]} { return north }
  return inside
}

proc signal_bterms {} {
  lmap bterm [$::block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }
}

# The chains: from scan_in[i] through SI and QN of scan flops, ending at scan_out[i]. Repair may have
# put buffers or inverter pairs on any of these nets, so each step searches the tree behind a net.
proc next_in_chain {net out_net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    if {[$current getName] eq [$out_net getName]} { return [list end {}] }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set driven [[$inst findITerm Y] getNet]
        if {$driven ne "NULL"} { lappend queue $driven }
      }
    }
  }
  return [list none {}]
}

proc trace_chain {index} {
  set in_term [$::block findBTerm "scan_in\[$index\]"]
  set out_term [$::block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} { return -1 }
  set out_net [$out_term getNet]
  set net [$in_term getNet]
  set length 0
  while {$length <= 200000} {
    lassign [next_in_chain $net $out_net] kind inst
    switch $kind {
      end { return $length }
      none { return -1 }
    }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  return -1
}

set open_si 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open_si }
}
judge [expr {$open_si == 0}] "$open_si scan flops without a chain"

if {$design eq "rx_module"} {
  judge [expr {abs($utilization - $target_utilization) < 1e-6}] "utilization setting $utilization is the target $target_utilization"

  # utilization of the placed level, within 4 points of the target
  set used [design_utilization]
  judge [expr {abs($used - $target_utilization) <= 0.04}] [format "placed utilization %.1f%% is within 4 points of %.0f%%" [expr {100 * $used}] [expr {100 * $target_utilization}]]

  # outline: about 4:3, long side on the spine edge
  set ratio [expr {double([$die dy]) / [$die dx]}]
  judge [expr {abs($ratio - 4.0 / 3.0) <= 0.07}] [format "outline %.2f x %.2f um is about 4:3 with the long side west" [microns [$die dx]] [microns [$die dy]]]

  # pins: every signal pin on the spine edge and on the pin layer
  set wrong {}
  foreach bterm [signal_bterms] {
    lassign [pin_box $bterm] x0 y0 x1 y1 layer
    if {[pin_edge $bterm] ne "west" || $layer ne $pin_layer} { lappend wrong [$bterm getName] }
  }
  judge [expr {![llength $wrong]}] "signal pins on the west edge on $pin_layer ([llength $wrong] elsewhere: [lrange $wrong 0 4])"

  # Lane order from the PHY (south) end. A lane's band runs from its first input bit to the next
  # lane's first input bit, and holds its 16 input bits and the payload bytes decoded from it
  # (payload byte d comes from lane d mod 14).
  for {set lane 0} {$lane < 18} {incr lane} {
    set low($lane) 1e18
    set high($lane) -1e18
  }
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    lassign [pin_box $bterm] x0 y0
    if {[regexp {^lane_data\[(\d+)\]$} $name -> bit]} {
      set lane [expr {$bit / 16}]
    } elseif {[regexp {^payload_data\[(\d+)\]$} $name -> bit]} {
      set lane [expr {($bit / 8) % 14}]
    } else {
      continue
    }
    set low($lane) [expr {min($low($lane), $y0)}]
    set high($lane) [expr {max($high($lane), $y0)}]
  }
  set disorder {}
  for {set lane 0} {$lane < 17} {incr lane} {
    if {$high($lane) >= $low([expr {$lane + 1}])} { lappend disorder $lane }
  }
  judge [expr {![llength $disorder]}] "lanes 0 to 17 in order from the south, each lane's inputs beside its payload (out of order: $disorder)"

  # SRAMs: on the east core edge, unmirrored so their pins face the spine, with a free pin channel
  set site_width [expr {round(0.054 * $dbu)}]
  set crowded 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    judge [expr {[$inst getOrient] eq $sram_orientation}] "[$inst getName] is $sram_orientation ([$inst getOrient])"
    judge [expr {[$core xMax] - [$box xMax] < $site_width}] "[$inst getName] against the east core edge"
    set channel_x [expr {[$box xMin] - round($sram_channel * $dbu)}]
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} continue
      set cell [$other getBBox]
      if {[$cell xMax] > $channel_x && [$cell xMin] < [$box xMin] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} { incr crowded }
    }
  }
  judge [expr {$crowded == 0}] "$crowded cells in the SRAM pin channels ($sram_channel um)"

  # chains
  set lengths {}
  for {set index 0} {$index < $target_chains} {incr index} { lappend lengths [trace_chain $index] }
  set flops [llength [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
  judge [expr {-1 ni $lengths && [tcl::mathop::+ {*}$lengths] == $flops}] "$target_chains chains from scan_in to scan_out cover all $flops scan flops (lengths $lengths)"
  judge [expr {-1 ni $lengths && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 + $flops / 100}] "chain lengths within 1% of each other"
}

if {$design eq "d2drx"} {
  # partitions: near pair on the PHY (south) edge, far pair on the fabric edge, west copies mirrored
  set expected {u_module_0 {MY south west} u_module_1 {R0 south east} u_module_2 {MY north west} u_module_3 {R0 north east}}
  set boxes {}
  dict for {name want} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      judge 0 "$name is placed"
      continue
    }
    lassign $want orient side half
    set box [$inst getBBox]
    dict set boxes $name $box
    judge [expr {[$inst getOrient] eq $orient}] "$name is $orient ([$inst getOrient])"
    set edge_gap [expr {$side eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    judge [expr {$edge_gap < round(1.0 * $dbu)}] "$name against the $side core edge"
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    judge [expr {$half eq "west" ? [$box xMax] < $middle : [$box xMin] > $middle}] "$name on the $half side of the spine"
  }
  if {[dict size $boxes] == 4} {
    foreach {near far} {u_module_0 u_module_2 u_module_1 u_module_3} {
      set gap [microns [expr {[[dict get $boxes $far] yMin] - [[dict get $boxes $near] yMax]}]]
      judge [expr {$gap >= 0 && $gap <= $target_channel}] [format "channel %s to %s %.2f um, at most %.0f" $near $far $gap $target_channel]
    }
  }

  # pins: PHY and sideband south on alternating M5 and M7, the rest north
  set wrong {}
  set layers {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set side [expr {[regexp {^(phy_|sb_)} $name] ? "south" : "north"}]
    if {[pin_edge $bterm] ne $side} { lappend wrong $name }
    if {$side eq "south"} {
      lassign [pin_box $bterm] x0 y0 x1 y1 layer
      lappend layers [list $x0 $layer]
    }
  }
  judge [expr {![llength $wrong]}] "PHY and sideband pins south, the others north ([llength $wrong] elsewhere: [lrange $wrong 0 4])"
  set previous ""
  set repeats 0
  foreach item [lsort -integer -index 0 $layers] {
    if {[lindex $item 1] eq $previous} { incr repeats }
    set previous [lindex $item 1]
  }
  judge [expr {$repeats == 0 && [lsort -unique [lmap item $layers { lindex $item 1 }]] eq {M5 M7}}] "south pins alternate M5 and M7 ($repeats repeats)"

  # the spine's own chains
  set lengths {}
  for {set index 32} {$index < 32 + $target_chains} {incr index} { lappend lengths [trace_chain $index] }
  judge [expr {-1 ni $lengths}] "$target_chains spine chains from scan_in\[32+\] to scan_out (lengths $lengths)"
}

puts "CHECK $design: $failures failed"
if {$failures} { exit 1 }
