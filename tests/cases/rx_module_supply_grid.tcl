# rx_module checkpoint edit: the VDD vias over the snapshot SRAM removed, so its supply bars float
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { set box [$inst getBBox] }
}
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia]} continue
    if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
      odb::dbSBox_destroy $shape
    }
  }
}
