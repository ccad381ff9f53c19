# Netlist of a layout checkpoint for eqcheck: the scan outputs go, as they go from the reference,
# and so do the tap cells, which have no logic.
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
read_kit_lefs
read_db $build_dir/$::env(STAGE).odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST)
