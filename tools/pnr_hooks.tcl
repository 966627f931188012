# Router commands beyond OpenROAD's

# Build the clock tree with bounds on clock slew and skew
proc build_clock_tree {buffers root_buffer max_slew max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer \
    -max_slew $max_slew -max_skew $max_skew
}

# Repair hold on the extracted routed wires and route the repairs
proc repair_routed_hold {margin rules} {
  repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules]
}

# Write the router's markers without routing again
proc write_routing_markers {file} {
  detailed_route -check_only -output_drc $file
}

# Count opens and shorts in the routed wires
proc count_wiring_faults {} {
  return [check_wiring]
}
