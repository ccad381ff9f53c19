# Routed wires extracted as sign-off extracts them, for the top's hold ECO
source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
read_def $::env(LAYOUT_DEF)

# The technology LEF has no via resistance, so the cut layers take the values of the kit's RC table,
# which is in kilohms.
set in [open $platform/setRC.tcl]
set table [read $in]
close $in
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $table] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
