# zrop layout reports

# Return the centre of a pin's instance or port in microns
proc pin_location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port [$pin port]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Print the worst setup paths: ends, slack, cell and wire delay, stages and
# the distance between the ends
proc report_worst_paths {count} {
  puts [format "%-8s %-8s %-8s %-6s %-7s %s" slack logic wire stages span "start -> end"]
  foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]] {
    set logic 0.0
    set wire 0.0
    set stages 0
    set previous ""
    foreach point [$path_end points] {
      set pin [$point pin]
      set arrival [sta::time_sta_ui [$point arrival]]
      if {$previous ne ""} {
        set step [expr {$arrival - [lindex $previous 1]}]
        if {[$pin is_load]} {
          set wire [expr {$wire + $step}]
        } else {
          set logic [expr {$logic + $step}]
          incr stages
        }
      }
      set previous [list $pin $arrival]
    }
    set start [[lindex [$path_end points] 0] pin]
    set end [$path_end pin]
    lassign [pin_location $start] x0 y0
    lassign [pin_location $end] x1 y1
    puts [format "%-8.1f %-8.1f %-8.1f %-6d %-7.1f %s -> %s" [sta::time_sta_ui [$path_end slack]] $logic $wire $stages \
      [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [get_full_name $start] [get_full_name $end]]
  }
}

# Print the slack and the worst paths at one period, with the constraints
# read again for it
proc report_stage_timing {period} {
  global stage report_path_count
  set ::env(ZROP_CLK_PERIOD_PS) $period
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  puts "$stage: at $period ps, WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
  report_worst_paths $report_path_count
}

# Print cell area, utilization and the threshold-voltage mix
proc report_stage_area {} {
  global block stage
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set area(all) 0.0
  set count(all) 0
  foreach flavour {R L SL} {
    set count($flavour) 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area(all) [expr {$area(all) + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      continue
    }
    incr count(all)
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      incr count($flavour)
    }
  }
  puts [format "%s: %d cells, utilization %.1f%% of %.0f um2 (cells, taps and macros)" \
    $stage $count(all) [expr {100 * $area(all) / $core_area}] $core_area]
  puts [format "%s: RVT %d, LVT %d, SLVT %d (%.1f%%)" $stage $count(R) $count(L) $count(SL) \
    [expr {100.0 * $count(SL) / max(1, $count(all))}]]
}
