# Scan swap: every DFFHQN becomes the SDFH of its size and threshold, with SE on scan_en and SI left
# open until the chains are stitched after global placement.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$design.tcl
load_checkpoint floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives no net" }

set excluded [expr {[info exists scan_exclude] ? $scan_exclude : {}}]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
  if {[lsearch -exact $excluded [string map {\\ {}} [$inst getName]]] >= 0} continue

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # a fence of the floorplan keeps the new flop
  if {$group ne "NULL"} { $group addInst $scan_flop }
  incr swapped
}

# Flops that keep no scan twin: asynchronous flops in the reset synchronizers, and latches.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} { lappend kept "[$inst getName] $name" }
}

file mkdir $build_dir/reports
set out [open $build_dir/reports/scan_swap.txt w]
puts $out "swapped $swapped"
puts $out "not_scan [llength $kept]"
foreach line $kept { puts $out "  $line" }
close $out
puts "SCAN SWAP: $swapped flops, [llength $kept] left without scan"

report_stage scan
save_checkpoint scan
