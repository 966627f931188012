# Port budget reference at the clock tree stage

set stage cts
set previous_stage cts
set constraints_after_extraction 1
source [file join [file dirname [info script]] .. flow setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
estimate_parasitics -placement

# Print the functional budgets' reference pin and the worst output path
proc show_budget {label} {
  set_mode func
  set reference [lindex [at_mean_arrival clk] end]
  set path [lindex [find_timing_paths -to [get_ports l2_req_valid] -path_delay max -scene slow] 0]
  set required [sta::time_sta_ui [$path required]]
  puts [format "budget: %-44s reference %-40s l2_req_valid required %.1f ps, slack %.1f ps" \
    $label [get_full_name $reference] $required [sta::time_sta_ui [$path slack]]]
}

# Read the functional constraints alone, then the scan modes'
read_constraints func
show_budget "functional constraints alone"
foreach mode $test_modes {
  read_sdc -mode $mode [file join [file dirname $::env(SDC_FILE)] ${design}_$mode.sdc]
}
show_budget "scan modes read after them"

# Read the functional constraints again, as the old stage reports did
read_sdc -mode func $::env(SDC_FILE)
show_budget "functional read again after the scan modes"

# Drop the scan modes' clocks and read every mode again, as the flow now does
foreach mode $test_modes {
  set_mode $mode
  delete_clock [all_clocks]
}
set_mode func
read_constraints
show_budget "scan clocks dropped, all read again"
