# zrop port register skew check

source flow/settings.tcl
set def_file $::env(SKEW_DEF)
set corner $::env(SKEW_CORNER)
set periods $::env(SKEW_PERIODS)
set limit $::env(SKEW_LIMIT_PS)
set signoff_share $::env(SKEW_SIGNOFF_SHARE)
set sdc_file $::env(SKEW_SDC)
set spef_file [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
set extract [expr {[info exists ::env(SKEW_EXTRACT)] && $::env(SKEW_EXTRACT)}]

# Report one line and count a violation
set failures 0
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 40} {
    puts "skew: FAIL: $message"
  }
}

set start [clock milliseconds]

# Read the kit at one corner, with the cells first for the ps and fF units.
# Files that only link to another of the kit are skipped.
suppress_message STA 1212
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
  set libs [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2*.lib*]
  if {![llength $libs]} {
    error "skew: no $flavour Liberty at corner $corner"
  }
  foreach lib [lsort $libs] {
    if {[file type $lib] ne "link"} {
      read_liberty $lib
    }
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_def $def_file
puts "skew: $def_file at corner $corner, read in [expr {([clock milliseconds] - $start) / 1000}] s"

# Load parasitics: a SPEF, an extraction of the routed wires, or an
# estimate from placement with the flow's clock wire layer
source $platform_dir/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "skew: parasitics from $spef_file"
} elseif {$extract} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file mkdir $::env(SKEW_WORK)
  set spef_file $::env(SKEW_WORK)/$corner.spef
  write_spef $spef_file
  read_spef $spef_file
  puts "skew: parasitics extracted from the routed wires into $spef_file"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "skew: parasitics estimated from placement, clock wires as $clock_wire_layer"
}

# Show how many nets the parasitics cover
if {$spef_file ne ""} {
  report_parasitic_annotation
}

# Return the clock pins of the flops, without macros and clock gates
proc flop_clock_pins {} {
  global macro_masters
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_name [[$pin instance] cell]]
    if {$master in $macro_masters || [string match ICG* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Return the clock and the rising-edge arrival of a clock pin, midway
# between early and late, in ps
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

# Return the instances that start or end the timing paths at a set of ports
proc port_path_registers {ports side} {
  set found [dict create]
  if {![llength $ports]} {
    return $found
  }
  if {$side eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 \
      -endpoint_path_count 16 -unique_paths_to_endpoint]
  }
  foreach end $ends {
    set path [$end path]
    if {$side eq "input"} {
      set pin [$end pin]
      set port [[$path start_path] pin]
    } else {
      set pin [[$path start_path] pin]
      set port [$end pin]
    }
    if {[$pin is_top_level_port]} {
      continue
    }
    dict lappend found [get_full_name [$pin instance]] [get_full_name $port]
  }
  return $found
}

foreach period $periods {
  # Read the constraints as before the tree, so that the port delays count
  # from the clock itself, which costs a minute less and moves no arrival
  set ::clock_tree_built 0
  set ::env(ZROP_CLK_PERIOD_PS) $period
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # Refuse a design whose clock port still drives the registers directly
  set direct 0
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      incr direct
    }
  }
  if {$direct > 64} {
    fail "no clock tree: the clk port drives $direct pins itself"
  }

  # Clock arrival at every flop
  set arrival [dict create]
  set by_clock [dict create]
  foreach pin [flop_clock_pins] {
    set found [rise_arrival $pin]
    if {![llength $found]} {
      fail "[get_full_name $pin] has no rising clock arrival"
      continue
    }
    lassign $found clock time
    dict set arrival [get_full_name [$pin instance]] $found
    dict lappend by_clock $clock $time
  }
  if {![dict size $by_clock]} {
    error "skew: no flop has a clock arrival"
  }

  # Insertion delay and mean of each clock
  set means [dict create]
  dict for {clock times} $by_clock {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    puts [format "skew: %s %d ps, %s: %d flops, insertion delay mean %.1f, min %.1f, max %.1f ps" \
      $corner $period $clock [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }

  # Registers on port paths, against the mean of their clock
  set registers [port_path_registers [all_inputs -no_clocks] input]
  dict for {name ports} [port_path_registers [all_outputs] output] {
    dict lappend registers $name {*}$ports
  }
  set signoff_limit [expr {max($signoff_share * $period, $limit)}]
  set worst_offset 0.0
  set worst_name ""
  set counted 0
  dict for {name ports} $registers {
    if {![dict exists $arrival $name]} {
      fail "port register $name (on [lindex $ports 0]) has no clock arrival"
      continue
    }
    lassign [dict get $arrival $name] clock time
    set offset [expr {$time - [dict get $means $clock]}]
    incr counted
    if {abs($offset) > abs($worst_offset) || $worst_name eq ""} {
      set worst_offset $offset
      set worst_name $name
      set worst_port [lindex $ports 0]
    }
    if {abs($offset) > $limit} {
      fail [format "%s %d ps: %s (on %s) at %.1f ps, %+.1f ps from the %s mean" \
        $corner $period $name [lindex $ports 0] $time $offset $clock]
    }
  }
  if {!$counted} {
    error "skew: no register on a port path"
  }
  puts [format "skew: %s %d ps: %d port registers, largest offset %+.1f ps at %s (on %s)" \
    $corner $period $counted $worst_offset $worst_name $worst_port]
  puts [format "skew: %s %d ps: target %.0f ps %s, sign-off rule %.1f ps (%.0f%% of the period or %.0f ps) %s" \
    $corner $period $limit [expr {abs($worst_offset) <= $limit ? "met" : "missed"}] \
    $signoff_limit [expr {100 * $signoff_share}] $limit \
    [expr {abs($worst_offset) <= $signoff_limit ? "met" : "missed"}]]
  lappend summary [format "%s %d ps %+.1f" $corner $period $worst_offset]
}

if {$failures} {
  puts "check_port_skew: FAIL, $failures violations ([join $summary {, }] ps against $limit)"
  exit 1
}
puts "check_port_skew: PASS, port registers within $limit ps of their clock's mean ([join $summary {, }] ps)"
