# rx_module checkpoint edit: the event log SRAM 20 nm higher, so its pins leave the M4 tracks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + round(0.020 * $dbu)}]
  $inst setPlacementStatus FIRM
}
