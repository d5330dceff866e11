# repair on extracted wires of the detailed route, both corners, rerouted in place
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
