# zrop clock tree

set stage cts
set previous_stage place
set constraints_before_tree 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires as M5, on which the trunks route, in place of the
# kit's default, which is over twice as resistive and would make the tree
# deeper than it needs to be
set_wire_rc -clock -layer $clock_wire_layer

# Build one tree from the clock port. The register files are sinks like the
# flops, and the divider's clock gate is balanced against the flops of clk.
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_slew $clock_max_skew
report_cts -out_file $stage_dir/cts.rpt

# Read the constraints again, so that the port budgets count from the
# tree's mean arrival, and the scan modes' for the first time
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals

# Repair slew and capacitance, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $tree_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Check that scan_en reaches its flops through a buffer tree
report_scan_enable_tree

# Join the supply pins of the new cells
global_connect

# Report area, clock arrivals and timing at both periods
report_stage_area
report_clock_arrivals
report_corner_slack
foreach period $report_periods {
  report_stage_timing $period
}
save_stage
