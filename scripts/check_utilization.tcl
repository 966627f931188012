# zrop utilization check

source flow/settings.tcl

# Report each stage's utilization in the fixed outline and hold it to the
# highest that placement may reach. The stage named start, the floorplan
# after the scan swap, gives the starting utilization of cells and macros,
# which must lie in the outline's range.
set high $max_utilization
lassign $start_utilization start_low start_high

set db [odb::dbDatabase_create]
odb::read_lef $db $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  odb::read_lef $db $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  odb::read_lef $db $platform_dir/lef/$macro.lef
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set failures 0
set summary {}
puts [format "%-8s %8s %8s %8s %8s %9s %9s  %s" stage "core um2" cells taps macros "+macros" "+taps" file]

foreach entry $::env(UTIL_STAGES) {
  lassign [split $entry =] stage def_file
  if {$def_file eq "" || ![file exists $def_file]} {
    puts "utilization: FAIL: no $stage DEF at '$def_file'"
    incr failures
    continue
  }
  set chip [odb::read_def [$db getTech] $def_file]
  if {$chip eq "NULL"} {
    puts "utilization: FAIL: $def_file could not be read"
    incr failures
    continue
  }
  set block [$chip getBlock]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    puts "utilization: FAIL: $def_file has no core rows"
    incr failures
    odb::dbChip_destroy $chip
    continue
  }

  # Sum the area of each kind of instance. Fill and decap cells only fill
  # gaps, so they stay out.
  array set area {cells 0.0 taps 0.0 macros 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match TAPCELL* $name]} {
      set kind taps
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    } else {
      set kind cells
    }
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set with_macros [expr {($area(cells) + $area(macros)) / $core_area}]
  set utilization [expr {($area(cells) + $area(taps) + $area(macros)) / $core_area}]
  puts [format "%-8s %8.0f %8.0f %8.0f %8.0f %8.1f%% %8.1f%%  %s" $stage $core_area $area(cells) $area(taps) \
    $area(macros) [expr {100 * $with_macros}] [expr {100 * $utilization}] $def_file]
  if {$stage eq "start" && ($with_macros < $start_low || $with_macros > $start_high)} {
    puts [format "utilization: FAIL: cells and macros start at %.1f%%, outside %.1f%% to %.1f%%" \
      [expr {100 * $with_macros}] [expr {100 * $start_low}] [expr {100 * $start_high}]]
    incr failures
  }
  if {$utilization > $high} {
    puts [format "utilization: FAIL: %s at %.1f%%, above %.0f%%" $stage [expr {100 * $utilization}] \
      [expr {100 * $high}]]
    incr failures
  }
  if {$stage eq "start"} {
    lappend summary [format "start %.1f%% of cells and macros" [expr {100 * $with_macros}]]
  } else {
    lappend summary [format "%s %.1f%%" $stage [expr {100 * $utilization}]]
  }
  odb::dbChip_destroy $chip
}

set range [format "%.0f%%" [expr {100 * $high}]]
if {$failures || ![llength $summary]} {
  puts "check_utilization: FAIL, $failures stages above $range, outside the starting range or unread ([join $summary {, }])"
  exit 1
}
puts "check_utilization: PASS, cells, taps and macros over the core at most $range ([join $summary {, }])"
