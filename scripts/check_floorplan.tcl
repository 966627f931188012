# zrop floorplan and scan check

source flow/settings.tcl
set def_file $::env(CHECK_DEF)
set top_layer M7
set aspect_tolerance 0.02

# Allow the placed design up to the highest utilization of the plan
set utilization_limits [list 0.0 $max_utilization]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

# Convert database units to microns
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Count a violation and say what it is
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 50} {
    puts "FAIL: $message"
  }
}

# Report one group of checks
proc done {check before} {
  global failures
  if {$failures == $before} {
    puts "pass: $check"
  } else {
    puts "failed: $check ([expr {$failures - $before}] violations)"
  }
}

set plan_width $core_width
set plan_height $core_height
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts "check: $def_file, core $core_width x $core_height um"

# Outline and utilization
set before $failures
if {abs($core_width - $plan_width) > 0.001 || abs($core_height - $plan_height) > 0.001} {
  fail "core $core_width x $core_height um, not the fixed $plan_width x $plan_height um"
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $core_aspect) > $aspect_tolerance * $core_aspect} {
  fail "core aspect [format %.3f $aspect], not $core_aspect with the long side east-west"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
lassign $utilization_limits low high
if {$utilization < $low || $utilization > $high} {
  fail "utilization [format %.1f%% [expr {100 * $utilization}]] outside $low to $high"
}
puts [format "check: utilization %.1f%% (cells, taps and macros)" [expr {100 * $utilization}]]
done "outline and utilization" $before

# Macros: rows, order, orientation, grid and keep-outs
set before $failures
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 22} {
  fail "[llength $macros] macros, 22 expected"
}
set rows {north {u_rob.u_payload0_ gen_bank[0]. gen_bank[1].} south {u_rob.u_payload1_ gen_bank[2]. gen_bank[3].}}
set order [dict create]
set keepouts [dict create]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
lassign $macro_halo halo_x halo_y
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set row ""
  foreach {edge prefixes} $rows {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set row $edge
        dict lappend order $edge [list [um [$box xMin]] [lsearch -exact $prefixes $prefix] $name]
      }
    }
  }
  if {$row eq "north" && [$box yMax] != [$core yMax]} {
    fail "$name is not flush with the north core edge"
  } elseif {$row eq "south" && [$box yMin] != [$core yMin]} {
    fail "$name is not flush with the south core edge"
  } elseif {$row eq ""} {
    fail "$name belongs to no macro row"
  }

  # Signal pins must face west, with the macro upright
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    fail "$name is turned ($orient)"
  }
  set pin_x {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend pin_x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
        }
      }
    }
  }
  set flip [expr {$orient in {MY R180}}]
  foreach x $pin_x {
    set placed_x [expr {$flip ? [$master getWidth] - $x : $x}]
    if {$placed_x > [$master getWidth] / 2} {
      fail "$name has signal pins facing east"
      break
    }
  }
  if {$orient in {MX R180}} {
    fail "$name is upside down ($orient)"
  }

  # On the site grid in x and the M4 pitch in y
  set offset [expr {([um [$box xMin]] - [um [$core xMin]]) / $site_width}]
  if {abs($offset - round($offset)) > 1e-3} {
    fail "$name is off the site grid"
  }
  if {[$box yMin] % $m4_pitch != 0} {
    fail "$name is off the M4 pitch"
  }

  # Keep-out: no standard cell within the halo
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  dict set keepouts $name [list $x0 $y0 $x1 $y1]
}
foreach {edge prefixes} $rows {
  set placed [lsort -real -index 0 [dict get $order $edge]]
  set groups [lmap entry $placed {lindex $entry 1}]
  if {$groups ne [lsort -integer $groups]} {
    fail "the $edge row is out of order: [lmap entry $placed {lindex $entry 2}]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict for {name keepout} $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fail "[$inst getName] lies in the keep-out of $name"
    }
  }
}
done "macro rows, order, orientation, grid and keep-outs" $before

# Pins: edge and layer by port name
set before $failures
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}
set expected [dict create]
foreach entry $pin_plan {
  lassign $entry edge span layers selectors
  foreach selector $selectors {
    regsub {/\d$} $selector {} pattern
    foreach bterm [$block getBTerms] {
      regsub {\[\d+\]$} [$bterm getName] {} base
      if {[string match $pattern $base] && ![dict exists $expected [$bterm getName]]} {
        dict set expected [$bterm getName] [list $edge $layers]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match "$scan_in_port\\\[*" $name] || [string match "$scan_out_port\\\[*" $name]} {
    dict set expected $name [list south $scan_pin_layers]
  }
  if {![dict exists $expected $name]} {
    fail "port $name is in no pin group"
    continue
  }
  lassign [dict get $expected $name] edge layers
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set actual [pin_edge $bterm]
  if {$actual ne $edge} {
    fail "port $name is on the $actual edge, not $edge"
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
      fail "port $name is on $layer, not on $layers"
    }
  }
}
done "pin edges and layers" $before

# Routing layers: the flow's settings and every pin stay at M7 and below
set before $failures
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > $top_level || [[$tech findLayer $low] getRoutingLevel] < 1} {
    fail "routing layers $range reach beyond M1 to $top_layer"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          fail "pin [$bterm getName] is above $top_layer"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "net [$net getName] is routed above $top_layer"
        break
      }
    }
  }
}
done "routing layers M1 to $top_layer" $before

# Reserved M7 tracks: blocked over the whole die and free of every shape
set before $failures
set layer [$tech findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set reach [expr {$half_width + [$layer getSpacing]}]
set reserved {}
set index 0
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$index % $reserved_period == $reserved_phase} {
    lappend reserved $x
  }
  incr index
}
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    continue
  }
  foreach x $reserved {
    if {[$box xMin] <= $x - $half_width && [$box xMax] >= $x + $half_width} {
      dict set blocked $x 1
    }
  }
}
foreach x $reserved {
  if {![dict exists $blocked $x]} {
    fail "reserved $reserved_layer track at [um $x] um is not blocked over the die"
  }
}
proc check_reserved_shape {shape_layer x0 x1 what} {
  global reserved reach layer
  if {$shape_layer ne $layer} {
    return
  }
  foreach x $reserved {
    if {$x0 < $x + $reach && $x1 > $x - $reach} {
      fail "$what on $::reserved_layer at [um $x0] um within spacing of the reserved track at [um $x] um"
    }
  }
}
foreach net [$block getNets] {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        check_reserved_shape [$box getTechLayer] [$box xMin] [$box xMax] "pin [$bterm getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      check_reserved_shape [$shape getTechLayer] [$shape xMin] [$shape xMax] "wire of [$net getName]"
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        check_reserved_shape [$box getTechLayer] [$box xMin] [$box xMax] "supply wire of [$net getName]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set x [lindex [$box getViaXY] 0]
      foreach via_box [$via getBoxes] {
        check_reserved_shape [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] [expr {$x + [$via_box xMax]}] \
          "supply via of [$net getName]"
      }
    }
  }
}
puts "check: [llength $reserved] reserved $reserved_layer tracks"
done "reserved $reserved_layer tracks" $before

# Scan: every chain runs from scan_in[i] through flops to scan_out[i]
set before $failures
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Return what a scan net leads to, through buffers and inverters: the SI
# pins and scan output ports it reaches
proc scan_targets {net} {
  set targets {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend targets [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend targets [list flop $inst]
    } elseif {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend targets {*}[scan_targets [$out getNet]]
        }
      }
    }
  }
  return $targets
}

# Return the port that drives a net through buffers alone
proc enable_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$in eq "NULL" || [$in getNet] eq "NULL"} {
    fail "chain $chain has no $scan_in_port\[$chain\]"
    continue
  }
  set net [$in getNet]
  set length 0
  set last ""
  while 1 {
    set targets [scan_targets $net]
    set flops [lsearch -all -inline -index 0 $targets flop]
    set ports [lsearch -all -inline -index 0 $targets port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set inst [lindex $flops 0 1]
      if {[dict exists $chained [$inst getName]]} {
        fail "chain $chain loops back to [$inst getName]"
        break
      }
      dict set chained [$inst getName] $chain
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain stops at [$inst getName]"
        break
      }
    } elseif {[llength $flops] == 0 && $ports eq [list [list port "$scan_out_port\[$chain\]"]]} {
      break
    } else {
      fail "chain $chain forks or stops after $length flops: $targets"
      break
    }
  }
  if {$last ne "" && [string match $synchronizer_pattern [$last getName]]} {
    fail "chain $chain ends on synchronizer [$last getName]"
  }
  lappend lengths $length
}
set total 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![string match $synchronizer_pattern [$inst getName]]} {
    fail "flop [$inst getName] is no scan flop"
  }
  if {[is_scan_flop $inst]} {
    incr total
    if {![dict exists $chained [$inst getName]]} {
      fail "scan flop [$inst getName] is in no chain"
    }
    set source [enable_source [[$inst findITerm SE] getNet]]
    if {$source ne $scan_enable_port} {
      fail "[$inst getName] SE is not driven from $scan_enable_port"
    }
  }
}
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths differ by more than one: $lengths"
}
puts "check: $total scan flops, chains of $lengths"
done "scan chains and enable" $before

if {$failures} {
  puts "check_floorplan: FAIL, $failures violations"
  exit 1
}
puts "check_floorplan: PASS"
