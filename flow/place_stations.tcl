# Stations beside their pin bands
# Every station register goes beside the partition pin that it drives or reads, in a few columns along
# that partition's edge, so the lanes keep the PHY's order along the band and the hop across the pin is
# a few um. The register is matched to its pin through the combinational cells between them. Registers
# stay fixed through global placement and are legalized with the rest afterwards.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition pins by net
set pin_of_net [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $block_names} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set pin_of_net [$net getName] $iterm
  }
}

proc is_register {inst} { regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName] }

# the partition pin reached from a net through at most depth combinational cells, forward or backward
proc partition_pin {net forward depth} {
  if {[dict exists $::pin_of_net [$net getName]]} { return [dict get $::pin_of_net [$net getName]] }
  if {$depth == 0} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    foreach other [$inst getITerms] {
      if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      set next [$other getNet]
      if {$next eq "NULL"} continue
      set found [partition_pin $next $forward [expr {$depth - 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc register_pin {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      set found [partition_pin $net 1 3]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      set found [partition_pin $net 0 3]
    } else {
      continue
    }
    if {$found ne ""} { return $found }
  }
  return ""
}

# station registers of each copy, with the height of their pin; the payload stations' clock gates
# follow their registers in the placer
set wanted {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set matched 0
  foreach pattern $stations {
    if {[string match $pattern.* $name]} { set matched 1 }
  }
  if {!$matched} continue
  set pin [register_pin $inst]
  if {$pin eq ""} { error "station register $name reaches no partition pin" }
  set box [$pin getBBox]
  lappend wanted [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst [$pin getInst]]
}
if {![llength $wanted]} { error "no register matches the stations $stations" }

# rows by height, and the cells already fixed in them
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_heights [lsort -integer [dict keys $rows]]

# a legal spot of width in the row at y, next to the partition edge in column, or "" when none is free
proc slot {y column width edge west} {
  if {![dict exists $::rows $y]} { return "" }
  set pitch [expr {round($::station_column_pitch * $::dbu)}]
  set gap [expr {round($::station_edge_gap * $::dbu)}]
  foreach segment [dict get $::rows $y] {
    lassign $segment row_x0 row_x1 orient site
    set site_width [$site getWidth]
    if {$west} {
      set x [expr {$edge + $gap + $column * $pitch}]
      set x [expr {$row_x0 + $site_width * int(ceil(double($x - $row_x0) / $site_width))}]
    } else {
      set x [expr {$edge - $gap - $column * $pitch - $width}]
      set x [expr {$row_x0 + $site_width * int(floor(double($x - $row_x0) / $site_width))}]
    }
    if {$x < $row_x0 || $x + $width > $row_x1} continue
    set free 1
    if {[dict exists $::taken $y]} {
      foreach used [dict get $::taken $y] {
        lassign $used used_x0 used_x1
        if {$x < $used_x1 && $x + $width > $used_x0} { set free 0; break }
      }
    }
    if {$free} { return [list $x $orient] }
  }
  return ""
}

# Registers go in the order of their pins, each to the free spot nearest its pin, where one column
# further out costs as much as a pitch's height.
set station_registers {}
foreach entry [lsort -integer -index 0 $wanted] {
  lassign $entry pin_y inst partition
  set partition_box [$partition getBBox]
  set west [expr {[$partition_box xMax] < [[$block getDieArea] xMax] / 2}]
  set edge [expr {$west ? [$partition_box xMax] : [$partition_box xMin]}]
  set width [[$inst getMaster] getWidth]
  set center [expr {$pin_y - $row_height / 2}]
  set best ""
  set best_cost 1e18
  foreach y $row_heights {
    set distance [expr {abs($y - $center)}]
    if {$distance > $station_search * $dbu} continue
    for {set column 0} {$column < $station_columns} {incr column} {
      set cost [expr {$distance + $column * $station_column_pitch * $dbu}]
      if {$cost >= $best_cost} break
      set spot [slot $y $column $width $edge $west]
      if {$spot ne ""} {
        set best [list $y {*}$spot]
        set best_cost $cost
        break
      }
    }
  }
  if {$best eq ""} { error "no free spot for [$inst getName] within $station_search um of its pin" }
  lassign $best y x orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  lappend station_registers $inst
}
puts "STATIONS: [llength $station_registers] registers placed beside their partition pins"
