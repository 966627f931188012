# zrop routing

set stage route
set previous_stage cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep vias off the register files' pins
lassign $pin_column_keepout keepout_west keepout_east keepout_ends
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  create_obstruction -layer $pin_column_layer -except_pg \
    -region [list [expr {[um $x_min] - $keepout_west}] [expr {[um $y_min] - $keepout_ends}] \
      [expr {[um $x_max] + $keepout_east}] [expr {[um $y_max] + $keepout_ends}]]
}
puts "$stage: $pin_column_layer kept off the pin columns of the register files"

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally. An overflow stops the run here, before detailed routing.
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# Repair setup and hold on the global routes, then route again around the
# cells that moved
estimate_parasitics -global_routing
report_corner_slack
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_area
report_clock_arrivals
report_corner_slack

# Route in detail, then repair hold on the extracted wires and route the
# repairs. The estimates of global routing read the port paths of the scan
# modes several ps slower than extraction does.
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
repair_routed_hold $hold_margin $platform_dir/rcx_patterns.rules

# Count what is left
write_routing_markers $stage_dir/drc.rpt
set report [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "$stage: $violations routing violations"
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "$stage: $antennas antenna violations"
set faults [count_wiring_faults]
puts "$stage: $faults wiring faults"

save_stage
