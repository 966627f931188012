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
proc report_worst_paths {count {ends {}}} {
  set to [expr {[llength $ends] ? [list -to $ends] : {}}]
  puts [format "%-8s %-8s %-8s %-6s %-7s %s" slack logic wire stages span "start -> end"]
  foreach path_end [lrange [find_timing_paths {*}$to -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]] {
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
# read again for it. The wires are estimated from the placement or the
# global routes, or keep the parasitics already read when none is named.
proc report_stage_timing {period {parasitics placement}} {
  global stage report_path_count corner_stages test_modes
  set ::env(ZROP_CLK_PERIOD_PS) $period
  if {$stage in $corner_stages} {
    # Drop the scan modes' clocks first, because the functional port
    # budgets read while those exist count from an AXI register's clock
    # pin, which clk reaches only in the scan modes
    foreach mode $test_modes {
      set_mode $mode
      delete_clock [all_clocks]
    }
    set_mode func
    read_constraints
  } else {
    read_sdc $::env(SDC_FILE)
  }
  if {$parasitics ne ""} {
    estimate_parasitics -$parasitics
  }
  puts "$stage: at $period ps, WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
  report_worst_paths $report_path_count
  report_gate_enables
}

# Print the worst setup paths into the clock gates' enables
proc report_gate_enables {} {
  global stage
  set enables {}
  foreach cell [get_cells *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "ENA"} {
          lappend enables $pin
        }
      }
    }
  }
  puts "$stage: worst paths into [llength $enables] clock gate enables"
  report_worst_paths 5 $enables
}

# Print setup and hold slack at each corner
proc report_corner_slack {} {
  global stage
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}

# Return the instances of the registers at the data ports, found through
# the buffers and inverters between each port and its register
proc port_registers {} {
  global block scan_enable_port
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in [list clk test_mode $scan_enable_port]} {
      continue
    }
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$bterm getIoType] eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] in {CLK SE}} {
          continue
        }
        if {[$master findMTerm CLK] ne "NULL"} {
          dict set found [$inst getName] 1
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach pin [$inst getITerms] {
            set next [$pin getNet]
            if {$next ne "NULL" && $next ne $net && [$next getSigType] eq "SIGNAL"} {
              lappend nets $next
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Return the clock arrival at a pin at one corner, midway between early and
# late, with its clock
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return {}
}

# Print, for each corner and clock, the spread of the clock arrival at the
# flops, the largest distance of a port register from the mean and the
# arrival at the register files
proc report_clock_arrivals {} {
  global block stage
  set at_ports [port_registers]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    array unset times
    array unset port_times
    array unset macro_times
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "CLOCK" || [string match *clk [$mterm getName]]} {
            set arrival [clock_arrival [get_pins "[$inst getName]/[$mterm getName]"] $name]
            if {[llength $arrival]} {
              lappend macro_times([lindex $arrival 0]) [lindex $arrival 1]
            }
          }
        }
      } elseif {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        set arrival [clock_arrival [get_pins "[$inst getName]/CLK"] $name]
        if {[llength $arrival]} {
          lappend times([lindex $arrival 0]) [lindex $arrival 1]
          if {[$inst getName] in $at_ports} {
            lappend port_times([lindex $arrival 0]) [lindex $arrival 1]
          }
        }
      }
    }
    foreach clock [lsort [array names times]] {
      set values $times($clock)
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set port_off 0.0
      if {[info exists port_times($clock)]} {
        foreach value $port_times($clock) {
          set port_off [expr {max($port_off, abs($value - $mean))}]
        }
      }
      set line [format "%s: %s %s flops %d at %.1f to %.1f ps, mean %.1f, port registers %d within %.1f ps of it" \
        $stage $name $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        $mean [expr {[info exists port_times($clock)] ? [llength $port_times($clock)] : 0}] $port_off]
      if {[info exists macro_times($clock)]} {
        append line [format ", macro clock pins at %.1f to %.1f ps" \
          [tcl::mathfunc::min {*}$macro_times($clock)] [tcl::mathfunc::max {*}$macro_times($clock)]]
      }
      puts $line
    }
  }
}

# Print the buffers of the scan enable tree, its depth and its largest
# fanout, and fail if the port drives more than a few pins itself
proc report_scan_enable_tree {} {
  global block stage scan_enable_port
  set net [[$block findBTerm $scan_enable_port] getNet]
  set root_loads [llength [$net getITerms]]
  set level [list $net]
  set depth 0
  set buffers 0
  set fanout 0
  set flops 0
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        } else {
          incr flops
        }
      }
      set fanout [expr {max($fanout, $loads)}]
    }
    set level $next
    incr depth
  }
  puts "$stage: $scan_enable_port drives $flops pins through $buffers buffers, $depth levels, fanout at most $fanout"
  if {$root_loads > 8} {
    error "$stage: $scan_enable_port drives $root_loads pins with no buffer tree"
  }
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
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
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
