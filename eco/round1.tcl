# zrop ECO round 1

set stage eco1
set previous_stage final
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

# Time the start at the ECO's period
extract_wires
read_constraints
report_stage_area
report_slvt_share
report_clock_arrivals
report_round_timing before
set before [placed_instances]

# Repair only what misses
lassign [worst_slacks] worst_setup worst_hold
set limits [limit_violations]
set repair_setup [expr {$worst_setup < $eco_setup_trigger}]
set repair_hold [expr {$worst_hold < $eco_hold_trigger}]
puts [format "%s: worst setup %.1f ps, worst hold %.1f ps, %d limit violations" $stage $worst_setup $worst_hold $limits]

if {$repair_setup || $repair_hold || $limits} {
  # Take the fillers out and open an incremental route
  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # Keep the clock tree as built, its nets and the cells that drive them
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr clock_nets
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
  }
  puts "$stage: $clock_nets clock nets and their drivers kept as built"

  # Size, swap Vt, buffer and move cells on the extracted wires
  if {$limits} {
    repair_design
  }
  if {$repair_setup} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  }

  # Repair hold only where it misses now, because the repair would also pad
  # ends that meet it narrowly
  if {[lindex [worst_slacks] 1] < $eco_hold_trigger} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # Legalize the new and resized cells around the cells that stay. Cells
  # that keep their master and place are locked for it.
  set unchanged {}
  set edited [placed_instances]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $edited $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Drop the wires of every net on a changed cell and route them again
  set changes [instance_changes $before [placed_instances]]
  set nets [dict create]
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$stage: [dict size $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1

  # Fill the rows again
  filler_placement $filler_cells
  global_connect
  check_placement
} else {
  puts "$stage: every scene meets setup, hold and the limits at $eco_period ps; nothing to repair"
}

# Count the changes and the SLVT share, which must stay under its cap
set changes [instance_changes $before [placed_instances]]
report_changes $changes
set slvt_share [report_slvt_share]
if {$slvt_share > $eco_slvt_cap} {
  error [format "%s: SLVT share %.2f%% over the cap of %g%%" $stage $slvt_share $eco_slvt_cap]
}

# Count what the router left
write_routing_markers $stage_dir/drc.rpt
set report [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "$stage: $violations routing violations"
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "$stage: $antennas antenna violations"
set faults [count_wiring_faults]
puts "$stage: $faults wiring faults"

# Write the round, then time it on its own extraction
save_round
extract_wires
write_spef $stage_dir/$design.spef
report_stage_area
report_clock_arrivals
report_round_timing after
