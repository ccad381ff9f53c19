# d2drx floorplan: four partitions around a vertical spine, PHY pins south, fabric and control pins north
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/d2drx.tcl

read_kit_lefs
read_corners
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_layout_dont_use
run_hook after_load

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value grid} { expr {$grid * ceil($value / $grid - 1e-9)} }

# outline
# Partition origins sit on a 0.432 um grid across (sites and M5 tracks) and a 2.16 um grid up (rows
# and M4 tracks), so the partitions' pins land on the top's tracks in every copy.
set master [$db findMaster $partition_master]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set x_grid 0.432
set y_grid 2.16
set spine_width [expr {[snap [expr {$spine_width + 2 * $partition_width}] $x_grid] - 2 * $partition_width}]
set core_width [expr {2 * $partition_width + $spine_width}]
set far_y [snap [expr {$core_margin + $partition_height + $channel}] $y_grid]
set channel [expr {$far_y - $core_margin - $partition_height}]
set core_height [expr {2 * $partition_height + $channel}]
set die_width [snap [expr {$core_width + 2 * $core_margin}] $x_grid]
set die_height [expr {$far_y + $partition_height + $core_margin}]
puts [format "OUTLINE: partitions %.2f x %.2f um, spine %.2f um, channel %.2f um, die %.2f x %.2f um" \
  $partition_width $partition_height $spine_width $channel $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions
# The abstract has its pins on its west edge, so the east copies stay R0 and the west copies are
# mirrored about the vertical axis. Lane 0 stays at the south in all four.
set spine_west [expr {$core_margin + $partition_width}]
set spine_east [expr {$spine_west + $spine_width}]
dict for {name placement} $partitions {
  lassign $placement orientation side half
  set x [expr {$half eq "west" ? $core_margin : $spine_east}]
  set y [expr {$side eq "south" ? $core_margin : $far_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# pins
# Both edges hold their pins on the spine's stretch, alternately on M5 and M7, so that neither layer
# is crowded. South, from the west: module 0's lanes, module 2's, the sideband, module 3's, module 1's.
# The near pair's buses leave at the sides and the far pair's run up the middle of the spine.
# North, from the west: fabric slots 2 and 0, the fabric controls, register port, clock, resets and
# test pins, slots 1 and 3, with the clock at the middle of the edge.
proc port_names {pattern} { lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }] }
proc lane_pins {module} {
  set names {}
  for {set bit [expr {$module * 288}]} {$bit < ($module + 1) * 288} {incr bit} { lappend names "phy_rx_data\[$bit\]" }
  lappend names "phy_rx_ready\[$module\]"
}
proc slot_pins {module} {
  set names {}
  for {set bit [expr {$module * 216}]} {$bit < ($module + 1) * 216} {incr bit} { lappend names "fab_data\[$bit\]" }
  return $names
}

set track_offsets {M5 0.012 M7 0.016}
set track_pitches {M5 0.048 M7 0.064}
proc place_edge {names edge} {
  set from [expr {$::spine_west + 1.0}]
  set to [expr {$::spine_east - 1.0}]
  set step [expr {($to - $from) / ([llength $names] - 1)}]
  set y [expr {$edge eq "south" ? 0.12 : $::die_height - 0.12}]
  set index 0
  foreach name $names {
    set layer [lindex $::pin_layers [expr {$index % 2}]]
    set offset [dict get $::track_offsets $layer]
    set pitch [dict get $::track_pitches $layer]
    set x [expr {$offset + $pitch * round(($from + $index * $step - $offset) / $pitch)}]
    set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.240]
    incr index
  }
  puts "PINS: [llength $names] on the $edge edge, every [format %.3f $step] um"
}

set sideband [concat [port_names {sb_rx_*}] [port_names {sb_tx_*}]]
place_edge [concat [lane_pins 0] [lane_pins 2] $sideband [lane_pins 3] [lane_pins 1]] south

set controls [concat [port_names {fab_valid[*]}] [port_names fab_last] [port_names {fab_error[*]}] [port_names {reg_*}]]
set test [concat [port_names {rst_*}] [port_names clk_reg_out] [port_names {scan_*}] [port_names test_mode]]
place_edge [concat [slot_pins 2] [slot_pins 0] $controls clk_core $test [slot_pins 1] [slot_pins 3]] north

# fences
# A unit that talks to one stretch of the edge, or to both ends of the spine at once, is fenced with
# the cells that feed only its registers. The scan swap makes every scan register anew after this step,
# which takes the register out of its fence, but its input cells stay fenced and hold it beside them.
# The fence leaves the rows at the edge to the port buffers.
proc fence_members {patterns} {
  set registers {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend registers $inst
        break
      }
    }
  }
  set members $registers
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        if {[[$cell getMaster] isBlock] || [lsearch -exact $members $cell] >= 0} continue
        set feeds_others 0
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[llength [[$output getNet] getBTerms]]} { set feeds_others 1 }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [lsearch -exact $registers [$load getInst]] < 0} { set feeds_others 1 }
          }
        }
        if {!$feeds_others} { lappend members $cell }
      }
    }
  }
  return [list $registers $members]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
dict for {name fence} $fences {
  lassign [fence_members [dict get $fence cells]] registers members
  if {![llength $registers]} { error "fence $name: no register matches [dict get $fence cells]" }
  set area [expr {[cell_area $members] / $fence_density}]

  # The fence is square, beside its pins or in the spine's middle.
  switch [dict get $fence place] {
    pins {
      set pin_x {}
      set pin_y {}
      foreach port [get_ports [dict get $fence pins]] {
        set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
        lappend pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend pin_y [microns [$box yMin]]
      }
      set side [expr {sqrt($area)}]
      set middle [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
      set x0 [expr {$middle - $side / 2}]
      set x1 [expr {$middle + $side / 2}]
      if {[tcl::mathfunc::min {*}$pin_y] < $core_bottom} {
        set y0 [expr {$core_bottom + $fence_edge_gap}]
        set y1 [expr {$y0 + $side}]
      } else {
        set y1 [expr {$core_top - $fence_edge_gap}]
        set y0 [expr {$y1 - $side}]
      }
    }
    middle {
      set side [expr {max(sqrt($area), 4.0)}]
      set x0 [expr {($spine_west + $spine_east - $side) / 2}]
      set x1 [expr {$x0 + $side}]
      set y0 [expr {($core_bottom + $core_top - $side) / 2}]
      set y1 [expr {$y0 + $side}]
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "FENCE: %s, %d registers and %d cells in %.1f to %.1f by %.1f to %.1f um" \
    $name [llength $registers] [expr {[llength $members] - [llength $registers]}] $x0 $x1 $y0 $y1]
}

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

# power grid
source $flow_dir/pdn_d2drx.tcl

# bump sites
# Each rail is fed at bumps about $bump_pitch um apart, on its M9 straps. The list is written for the
# sign-off configuration's power sources (layer, x, y in um).
file mkdir $build_dir/reports
set out [open $build_dir/reports/power_sources.txt w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
    }
  }
  set last_x -1e18
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x y_min y_max
    if {[microns [expr {$x - $last_x}]] < $bump_pitch - 1.0} continue
    set last_x $x
    for {set y [expr {[microns $y_min] + $bump_pitch / 2}]} {$y < [microns $y_max]} {set y [expr {$y + $bump_pitch}]} {
      puts $out [format "%s M9 %.3f %.3f" $net_name [microns $x] $y]
    }
  }
}
close $out

report_stage floorplan
save_checkpoint floorplan
