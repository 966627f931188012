# zrop placement

set stage place
set previous_stage pdn
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/report.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing at the slow corner, with ideal clocks
global_placement -timing_driven -density $place_density
report_stage_area

# Stitch the scan chains by location
stitch_scan_chains

# Move each register group's clock gate to the centre of its flops. The
# placer weighs no clock net, so it leaves a gate beside its enable logic,
# and the gated branch would then start far from its sinks.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set sink [$iterm getInst]
      if {$sink eq $inst} {
        continue
      }
      lassign [$sink getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  if {$sinks > 0} {
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    incr moved_gates
  }
}
puts "place: moved $moved_gates clock gates to the centres of their flops"

# Buffer the ports, then repair slew, capacitance and fanout. The case
# analysis of functional mode is lifted meanwhile, because it would leave the
# scan enable's thousands of loads and the test mode port unbuffered.
estimate_parasitics -placement
unset_case_analysis [all_inputs]
buffer_ports -inputs -outputs
repair_design
read_sdc $::env(SDC_FILE)
detailed_placement

# Repair setup at the signed-off period. Pins and logic cones stay as they
# are, so that the equivalence check of this netlist stays quick.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
check_placement

# Fail on any endpoint that the constraints leave untimed
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $stage_dir/check_setup.rpt
set report [open $stage_dir/check_setup.rpt]
set gaps [read $report]
close $report
if {[string match *Warning* $gaps]} {
  error "place: the constraints leave gaps, see $stage_dir/check_setup.rpt"
}

# Join the supply pins of the new cells and check the grid again
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report area and timing at both periods
report_stage_area
foreach period $report_periods {
  report_stage_timing $period
}
save_stage

# Route globally for the congestion report only, after the stage is saved
global_route -allow_congestion -verbose
