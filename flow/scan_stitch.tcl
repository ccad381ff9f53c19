# Scan stitch by location, after global placement
# A chain runs from each scan_in bit that drives nothing yet to the scan_out bit of the same index, which the
# netlist ties low. Flops are shared out by clock, so no chain changes tree, then cut into horizontal bands of
# equal count and walked in a serpentine. SDFH has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# free chain ports
set chain_ports {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} continue
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$out_term eq "NULL"} { error "scan_in\[$index\] has no scan_out\[$index\]" }
  lappend chain_ports [list $index $bterm $out_term]
}
set chain_ports [lsort -integer -index 0 $chain_ports]
if {![llength $chain_ports]} { error "no free scan_in bit for a chain" }

# open scan flops by clock
set open_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} { lappend open_flops $inst }
}
set domains {}
set placed_in_domain {}
# A divided clock's registers also show under its master, so generated clocks claim theirs first.
set clocks [lsort -command {apply {{a b} { expr {[$b is_generated] - [$a is_generated]} }}} [all_clocks]]
foreach clock $clocks {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $placed_in_domain $name]} continue
    dict set placed_in_domain $name [get_name $clock]
  }
}
foreach inst $open_flops {
  set name [$inst getName]
  set clock [expr {[dict exists $placed_in_domain $name] ? [dict get $placed_in_domain $name] : "unclocked"}]
  dict lappend domains $clock $inst
}

# Chains go to each clock in proportion to its flops, at least one each.
set total [llength $open_flops]
set chain_total [llength $chain_ports]
if {[dict size $domains] > $chain_total} { error "[dict size $domains] clocks for $chain_total chains" }
set shares {}
set given 0
dict for {clock flops} $domains {
  set share [expr {max(1, int(double([llength $flops]) * $chain_total / $total))}]
  dict set shares $clock $share
  incr given $share
}
while {$given < $chain_total} {
  set largest [lindex [lsort -real -decreasing -index 1 [lmap {clock flops} $domains { list $clock [expr {double([llength $flops]) / [dict get $shares $clock]}] }]] 0 0]
  dict incr shares $largest
  incr given
}
while {$given > $chain_total} {
  set smallest [lindex [lsort -real -index 1 [lmap {clock flops} $domains { list $clock [expr {[dict get $shares $clock] > 1 ? double([llength $flops]) / [dict get $shares $clock] : 1e12}] }]] 0 0]
  dict incr shares $smallest -1
  incr given -1
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each band is cut into strips about 5 um high, walked west to east and back.
proc serpentine {flops} {
  set strip [expr {round(5.0 * $::dbu)}]
  set keyed [lmap inst $flops { lassign [center $inst] x y; list [expr {$y / $strip}] $x $inst }]
  set order {}
  set direction increasing
  set strips [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  foreach row $strips {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    lappend order {*}[lmap item [lsort -$direction -integer -index 1 $members] { lindex $item 2 }]
    set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
  }
  return $order
}

set chains {}
dict for {clock flops} $domains {
  set count [dict get $shares $clock]
  set by_height [lmap item [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [center $inst] 1] }]] { lindex $item 0 }]
  for {set part 0} {$part < $count} {incr part} {
    set from [expr {$part * [llength $by_height] / $count}]
    set to [expr {($part + 1) * [llength $by_height] / $count - 1}]
    lappend chains [list $clock [serpentine [lrange $by_height $from $to]]]
  }
}

# Bands are taken from the south, as are the chain pins on the spine edge.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set record {}
foreach chain $chains ports $chain_ports {
  lassign $chain clock flops
  lassign $ports index in_term out_term

  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The tie cell on scan_out gives way to a buffer from the chain's last QN.
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} { error "scan_out\[$index\] is driven by [$driver getName]" }
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [center [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  lappend record [list $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

file mkdir $build_dir/reports
set out [open $build_dir/reports/scan_chains.txt w]
puts $out "chain clock length first last"
foreach line $record { puts $out $line }
close $out
puts "SCAN STITCH: [llength $chains] chains over $total flops, lengths [lmap line $record { lindex $line 2 }], by clock [dict map {clock flops} $domains { llength $flops }]"
