# Synthesis of one level (rx_module or d2drx) for the slow corner; settings come from tools.mk.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

set design [setting DESIGN]
set out_dir [setting SYNTH_DIR]
file mkdir $out_dir
set_thread_count [setting THREADS 4]

# libraries, slow corner
# RVT comes first and gives the registers and the time unit. SLVT is read last, and its higher leakage
# makes it count as larger, so it is taken only where a path needs it.
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach vt {R L SL} {
  foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz AO_%sVT_SS_nldm_211120.lib.gz OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set macro_libs [setting MACRO_LIBS]

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and is swapped for SDFH after the floorplan.
# Scan flops and clock gates come only from the RTL's wrappers and from the scan swap.
set dont_use {*DFFHQx4_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFL* DHL* DLL* DFFASRHQN*}
read_liberty -dont_use $dont_use {*}$cell_libs {*}$macro_libs
set_layout_estimate -figures {leak_price 0.12}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef [setting MACRO_LEFS] { read_lef $lef }

# registers as written
# Registers keep their names, values and polarity, so the rtl check and equivalence can pair them
# with the source. Instantiated clock gates, synchronizers and SRAMs stay as placed.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs [setting RESET_INPUTS]
set read_options {-ignore_assertions -unit_per_file}
foreach module [setting BLACKBOXES] { lappend read_options -blackbox $module }
read_rtl -top $design {*}$read_options {*}[setting RTL_FILES]

read_sdc -read_dir /opt/signoff [setting SDC_FILE]
flow_source $platform/setRC.tcl

synthesize -effort [setting SYNTH_EFFORT high] -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_wns > $out_dir/synth_wns.txt
