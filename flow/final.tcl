# zrop final database

set stage final
set previous_stage route
set ::clock_tree_built 1
set constraints_after_extraction 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

# Fill every gap in the rows. The fillers hold nothing but the supply rails,
# which the routed wires already keep clear of.
filler_placement $filler_cells
global_connect
check_placement

# Write the database and the DEF before extraction, which drops the
# router's patches
save_stage

# Extract the routed wires, read the constraints on them and time both
# corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
report_stage_area
report_clock_arrivals
report_corner_slack
foreach period $report_periods {
  report_stage_timing $period ""
}
