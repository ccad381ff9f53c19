# Router settings that OpenROAD lacks, run at named points of the flow scripts

proc hook_after_load {} {
  set_effort normal
}

# The tree builder spends skew on timing unless it is bounded. Sign-off holds clock pins to 60 ps of
# slew at the typical corner, and the tree is built at the slow one, where slews run about 40% longer:
# 28 leaf pins reached 65 ps at typical with the libraries' own limit, so the leaves aim at 70 ps slow.
# The skew bound is 5% of the core period, the spread about their mean that sign-off allows the
# registers on port paths. A tighter bound leaves the builder no room beside its reserve for routing,
# and it can then build a tree two levels deeper, with half as many buffers again.
proc hook_cts_options {} {
  upvar #0 cts_options options
  lappend options -max_skew 44 -max_sink_slew 70
}

# Routed timing from the router's own extraction in place of the global-route estimate.
proc hook_route_timing {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

# Hold repair pads only the ends that miss its margin. By default it also pads ends that meet it
# narrowly, which took about 5,000 delay cells at the top for 377 ends that missed by 8 ps at most.
proc hook_hold_options {} {
  upvar #0 hold_options options
  lappend options -hold_missed_only
}

# Setup repair on global routes changes only the cells of paths under its margin. By default it first
# sizes every cell together, mostly on paths that met.
proc hook_setup_failing_only {} {
  upvar #0 global_route_setup_options options
  lappend options -few_cells
}

# Timing as sign-off reads it, for the top's hold ECO. The router's timer lets inputs of a gate that carry
# one signal switch together, which made some AND-OR gates of the register port up to 8 ps faster than
# sign-off's timer, which takes the inputs one by one.
proc hook_signoff_timing {} {
  set_joint_inputs 0
}
