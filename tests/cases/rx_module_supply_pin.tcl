# rx_module checkpoint edit: one scan flop's VDD pin taken off its net
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm VDD] disconnect
  break
}
