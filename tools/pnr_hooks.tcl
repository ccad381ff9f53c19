# Router settings that OpenROAD lacks, run at named points of the flow scripts

proc hook_after_load {} {
  set_effort normal
}

# The tree builder spends skew on timing unless it is bounded.
proc hook_cts_options {} {
  upvar #0 cts_options options
  lappend options -max_skew 30
}

# Routed timing from the router's own extraction in place of the global-route estimate.
proc hook_route_timing {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}
