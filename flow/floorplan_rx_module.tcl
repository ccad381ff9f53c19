# rx_module floorplan: frozen outline, SRAMs on the outer edge, pins on the spine edge in lane order
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/rx_module.tcl

read_kit_lefs
read_corners
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_layout_dont_use
run_hook after_load

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# outline
# The estimate holds the netlist's cells, grown by the scan swap (each DFFHQN becomes the wider SDFH) and by
# the buffers that placement, the clock tree and hold repair add, plus the SRAMs, at the target utilization.
set cell_area 0.0
set flop_growth 0.0
set sram_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set flop_growth [expr {$flop_growth + [master_area $scan_master] - [master_area $master]}]
  }
}
set placed_area [expr {($cell_area + $flop_growth) * (1.0 + $placement_growth) + $sram_area}]
set core_area [expr {$placed_area / $utilization}]

set site_width 0.054
set row_height 0.270
set estimated_width [expr {$site_width * ceil(sqrt($core_area / $aspect_ratio) / $site_width)}]
set estimated_height [expr {$row_height * ceil($estimated_width * $aspect_ratio / $row_height)}]
puts [format "OUTLINE: cells %.1f um2, scan growth %.1f um2, SRAMs %.1f um2, estimated core %.2f x %.2f um" \
  $cell_area $flop_growth $sram_area $estimated_width $estimated_height]

lassign $frozen_core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "OUTLINE: frozen core %.3f x %.3f um, die %.3f x %.3f um, estimated utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAMs
# Both sit against the outer (east) core edge, stacked about mid-height, unmirrored so that their pin
# edge (west) faces the spine. The snapshot memory goes south of the event log.
set core [$block getCoreArea]
set srams {}
foreach master_name {fakeram7_64x256 fakeram7_256x32} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend srams $inst }
  }
}
set stack_height [expr {-$sram_spacing}]
foreach inst $srams { set stack_height [expr {$stack_height + [microns [[$inst getMaster] getHeight]] + $sram_spacing}] }
set y [expr {[microns [$core yMin]] + ([microns [$core dy]] - $stack_height) / 2}]
foreach inst $srams {
  set master [$inst getMaster]
  set x [expr {[microns [$core xMax]] - [microns [$master getWidth]]}]
  set x [expr {$site_width * floor($x / $site_width)}]
  set y [expr {$row_height * ceil($y / $row_height)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation
  $inst setPlacementStatus FIRM
  set y [expr {$y + [microns [$master getHeight]] + $sram_spacing}]
}

# pins
# Every signal pin is on the spine (west) edge. From the south (PHY) end each lane's 16 input bits
# are followed by the payload bits decoded from that lane, so the datapath runs straight across.
# Alignment, repair, configuration, register bus, clock, reset and test pins sit at mid-height.
source $flow_dir/pin_order.tcl
set ordered [rx_module_pin_order]
set pin_count [llength $ordered]
set track_pitch 0.048
set track_offset 0.012
set bottom [expr {[microns [$core yMin]] + 1.0}]
set step [expr {([microns [$core dy]] - 2.0) / ($pin_count - 1)}]
if {$step < 2 * $track_pitch} { error "$pin_count pins do not fit on the $pin_edge edge" }
set index 0
foreach name $ordered {
  set y [expr {$bottom + $index * $step}]
  set y [expr {$track_offset + $track_pitch * round(($y - $track_offset) / $track_pitch)}]
  place_pin -pin_name $name -layer $pin_layer -location [list 0.12 $y] -pin_size {0.240 0.024}
  incr index
}
puts "PINS: $pin_count on the $pin_edge edge, every [format %.3f $step] um"

# taps
# Rows stop short of the SRAMs by the pin channel, which stays free of cells for the pin escape.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_channel -halo_width_y $tap_halo

# power grid
source $flow_dir/pdn_rx_module.tcl

report_stage floorplan
save_checkpoint floorplan
