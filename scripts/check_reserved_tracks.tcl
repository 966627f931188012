# zrop reserved M7 track check

source flow/settings.tcl
set def_file $::env(TRACKS_DEF)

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
set layer [$tech findLayer $reserved_layer]
set failures 0

# Report one violation
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 40} {
    puts "tracks: FAIL: $message"
  }
}

# Take every third track of the layer's grid from the floorplan's phase. A
# shape closer to a reserved track than the layer's spacing takes it too.
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL" || ![llength [$grid getGridX]]} {
  puts "tracks: FAIL: $def_file has no $reserved_layer tracks"
  puts "check_reserved_tracks: FAIL, the check could not run"
  exit 1
}
set reserved {}
set index 0
foreach x [$grid getGridX] {
  if {$index % $reserved_period == $reserved_phase} {
    lappend reserved $x
  }
  incr index
}
set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
puts [format "tracks: %s, %d of %d %s tracks reserved, each with %.3f um either side" \
  $def_file [llength $reserved] $index $reserved_layer [expr {double($reach) / $dbu}]]

# Return the reserved tracks that an x span reaches
proc reserved_hits {x0 x1} {
  global reserved reach
  set hits {}
  foreach x $reserved {
    if {$x0 < $x + $reach && $x1 > $x - $reach} {
      lappend hits $x
    }
  }
  return $hits
}

# Check each box of a net on the layer, vias by their landing on it
proc check_box {net what tech_layer x0 y0 x1 y1} {
  global layer dbu checked
  if {$tech_layer ne $layer} {
    return
  }
  incr checked
  foreach x [reserved_hits $x0 $x1] {
    fail [format "%s of %s at x %.3f to %.3f, y %.3f to %.3f um, on the reserved track at %.3f um" \
      $what [$net getName] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
      [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x) / $dbu}]]
  }
}

proc check_via {net what via x y} {
  if {$via eq "NULL"} {
    fail "$what of [$net getName] has no definition"
    return
  }
  foreach box [$via getBoxes] {
    check_box $net $what [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# Return the patches of a wire in order, as offsets from their point. The
# decoder cannot hand them to Tcl, so they are read from the wire's own
# stream, a patch code followed by three operands.
proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  return $patches
}

# Walk one routed wire. Segments take the width of their layer or rule and
# vias their boxes, both placed at the last point.
proc check_wire {net wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set last {}
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last {}
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {[llength $last]} {
          lassign $last x0 y0
          set half [expr {$width / 2}]
          check_box $net wire $layer [expr {min($x, $x0) - $half}] [expr {min($y, $y0) - $half}] \
            [expr {max($x, $x0) + $half}] [expr {max($y, $y0) + $half}]
        }
        set last [list $x $y]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        check_via $net via $via $x $y
        set layer [$decoder getLayer]
        set width [$layer getWidth]
      }
      8 {
        if {![info exists patches]} {
          set patches [wire_patches $wire]
        }
        lassign $last x y
        lassign [lindex $patches 0] dx0 dy0 dx1 dy1
        set patches [lrange $patches 1 end]
        check_box $net patch $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
    }
  }
}

# Walk the wires, special wires and pins of every net but the supplies
set checked 0
set nets 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    check_wire $net $wire
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        check_via $net "special via" $via $x $y
      } else {
        check_box $net "special wire" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        check_box $net "pin [$bterm getName]" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
puts "tracks: $nets signal nets, $routed routed, $checked $reserved_layer shapes"

# A design without routing cannot show a free track
if {!$routed} {
  puts "tracks: FAIL: $def_file holds no routed wire"
  puts "check_reserved_tracks: FAIL, the check could not run"
  exit 1
}
if {$failures} {
  puts "check_reserved_tracks: FAIL, $failures signal shapes on reserved $reserved_layer tracks"
  exit 1
}
puts "check_reserved_tracks: PASS, [llength $reserved] reserved $reserved_layer tracks free of signal shapes ($checked $reserved_layer shapes)"
