# rx_module checkpoint edit: the snapshot SRAM 200 sites east, past the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 200 * round(0.054 * $dbu)}] $y
  $inst setPlacementStatus FIRM
}
