# zrop floorplan

set stage floorplan
set previous_stage synth
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# Measure cells and macros, counting each flop to be swapped at its scan twin's area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}

# Report the starting utilization of this netlist in the fixed outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %d cells of %.0f um2 with %d scan flops, macros %.0f um2" \
  $cell_count $cell_area $flop_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.0f um2), %.1f%% starting utilization, die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

# Make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# Give every load of a tie cell its own tie cell, so that no constant net
# runs across the die to the macros
set tie_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set tie_masters [$master getName] [$mterm getName]
      }
    }
  }
}
dict for {master pin} $tie_masters {
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  repair_tie_fanout $library/$master/$pin
}

# Keep pins off the M7 tracks that the L2 crossbar takes
set reserved_x [reserved_tracks]
puts "floorplan: [llength $reserved_x] $reserved_layer tracks reserved, every $reserved_period from track $reserved_phase"

# Find the macros by master and instance path
set rows {north {rob_even bank0 bank1} south {rob_odd bank2 bank3}}
set macro_patterns {
  rob_even {^u_rob\.u_payload0_(\d+)\.}
  rob_odd  {^u_rob\.u_payload1_(\d+)\.}
  bank     {^gen_bank\[(\d+)\]\.u_bank\.u_(tag|data_\d+)\.}
}
set groups [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set found 0
  foreach {group pattern} $macro_patterns {
    if {[regexp $pattern $name -> first second]} {
      if {$group eq "bank"} {
        set group bank$first
        set key [expr {$second eq "tag" ? "0" : "1$second"}]
      } else {
        set key $first
      }
      dict lappend groups $group [list $key $inst]
      set found 1
      break
    }
  }
  if {!$found} {
    error "floorplan: macro $name matches no group"
  }
}
foreach {group count} {rob_even 3 rob_odd 3 bank0 4 bank1 4 bank2 4 bank3 4} {
  if {![dict exists $groups $group] || [llength [dict get $groups $group]] != $count} {
    error "floorplan: group $group needs $count macros"
  }
}

# Turn each macro so that its signal pins face west
proc west_facing_orient {master} {
  set pin_x {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set pin_x [lsort -integer $pin_x]
  if {[lindex $pin_x end] < [$master getWidth] / 2} {
    return R0
  }
  if {[lindex $pin_x 0] > [$master getWidth] / 2} {
    return MY
  }
  error "floorplan: [$master getName] has pins on both sides"
}

# Lay out one macro row west to east, each macro behind its pin channel and
# each group behind its gap, on the site grid. A channel is widened where
# needed to hold an M5 strap pair for its rails, because the power grid
# would otherwise add a strap of its own there, off the free M7 tracks.
# Returns each macro with its x and its west neighbour across a bare
# channel, and the row's east end.
proc row_layout {row_groups gaps} {
  global groups core_llx macro_channel macro_halo strap_m5 m5_first site_width strap_clearance
  set strap_width [dict get $strap_m5 width]
  set pair [expr {2 * $strap_width + [dict get $strap_m5 spacing]}]
  set halo_x [expr {[lindex $macro_halo 0] + $strap_clearance}]
  set x $core_llx
  set layout {}
  set previous ""
  set neighbour ""
  foreach group $row_groups gap $gaps {
    foreach entry [lsort -index 0 [dict get $groups $group]] {
      set inst [lindex $entry 1]
      set channel_west $x
      set x [expr {$x + $macro_channel}]
      if {$previous ne ""} {
        set strap [expr {ceil(($channel_west + $halo_x + $strap_width / 2 - $m5_first) / [dict get $strap_m5 pitch])}]
        set strap_west [expr {$m5_first + $strap * [dict get $strap_m5 pitch] - $strap_width / 2}]
        set x [expr {max($x, $strap_west + $pair + $halo_x)}]
      }
      set x [expr {$core_llx + ceil(($x - $core_llx) / $site_width - 1e-6) * $site_width}]
      lappend layout [list $inst $x $neighbour]
      set previous $inst
      set neighbour $inst
      set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
    }
    if {$gap > 0} {
      set neighbour ""
    }
    set x [expr {$x + $gap}]
  }
  return [list $layout $x]
}

# Share the free length of each row between its gaps, in whole strap
# pitches, so that the channels keep their straps and the site grid
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set m5_first [expr {$core_llx + [m5_strap_offset]}]
set m5_pitch [dict get $strap_m5 pitch]
set layouts {}
foreach {row row_groups} $rows {
  lassign [row_layout $row_groups {0 0 0}] layout row_end
  set free_length [expr {$core_urx - $row_end}]
  if {$free_length < 0} {
    error "floorplan: the $row macro row needs [expr {$row_end - $core_llx}] um of a $core_width um core"
  }
  set gaps [lmap share $row_gap_shares {expr {floor($share * $free_length / $m5_pitch) * $m5_pitch}}]
  puts [format "floorplan: %s row %.1f um of macros and channels, gaps %s um" \
    $row [expr {$row_end - $core_llx}] [lmap gap $gaps {format %.1f $gap}]]
  dict set layouts $row [lindex [row_layout $row_groups $gaps] 0]
}

# Place both rows upright, flush with the north and south core edges, on the
# M4 pin pitch in y
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_pitch [um [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]
set channels {}
dict for {row layout} $layouts {
  foreach entry $layout {
    lassign $entry inst x previous
    set master [$inst getMaster]
    set height [um [$master getHeight]]
    if {$row eq "north"} {
      set y [expr {floor(($core_ury - $height) / $m4_pitch + 1e-6) * $m4_pitch}]
    } else {
      set y [expr {ceil($core_lly / $m4_pitch - 1e-6) * $m4_pitch}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [west_facing_orient $master] -exact
    $inst setPlacementStatus FIRM
    if {$previous ne ""} {
      lappend channels [list $previous $inst]
    }
  }
}

# Check that each pin channel has room for the hold buffers of its macro's
# inputs at the placement density
set hold_master [[ord::get_db] findMaster $hold_buffer]
set hold_area [expr {[um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
set channel_room [expr {($macro_channel - 2 * [lindex $macro_halo 0]) * $place_density}]
set tightest ""
foreach group [dict values $groups] {
  foreach entry $group {
    set inst [lindex $entry 1]
    set inputs 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        incr inputs
      }
    }
    set need [expr {$inputs * $hold_buffers_per_input * $hold_area}]
    set room [expr {$channel_room * [um [[$inst getMaster] getHeight]]}]
    if {$tightest eq "" || $room / $need < [lindex $tightest 0]} {
      set tightest [list [expr {$room / $need}] [$inst getName] $inputs $need $room]
    }
  }
}
lassign $tightest ratio name inputs need room
puts [format "floorplan: tightest pin channel at %s, %d inputs need %.0f um2 of hold buffers, room %.0f um2" \
  $name $inputs $need $room]
if {$ratio < 1} {
  error "floorplan: the pin channel of $name is too narrow for its hold buffers"
}

# Keep global placement out of the pin channels between macros, which
# otherwise fill with logic and leave no room for the pins' hold buffers and
# wires. Legalization and repair may still use them.
foreach pair $channels {
  lassign $pair west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set y_low [um [expr {max([$west_box yMin], [$east_box yMin])}]]
  set y_high [um [expr {min([$west_box yMax], [$east_box yMax])}]]
  create_blockage -region [list [um [$west_box xMax]] $y_low [um [$east_box xMin]] $y_high] -soft
}
puts "floorplan: [llength $channels] macro channels under soft blockages"

# Place the pins of one group evenly along an edge, alternating layers,
# each on the nearest free track of its layer
proc place_edge_pins {ports edge span layers} {
  global block tech core_llx core_lly core_urx core_ury die_width die_height used_tracks reserved_x
  if {$edge in {west east}} {
    set low $core_lly
    set high $core_ury
  } else {
    set low $core_llx
    set high $core_urx
  }
  lassign $span start end
  set start [expr {$low + $start * ($high - $low)}]
  set end [expr {$low + $end * ($high - $low)}]
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set target [expr {$start + ($index + 0.5) * ($end - $start) / $count}]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set best ""
    foreach track $tracks {
      set position [um $track]
      if {[dict exists $used_tracks $layer $position]} {
        continue
      }
      if {$layer eq $::reserved_layer && [lsearch -real -sorted $reserved_x $position] >= 0} {
        continue
      }
      if {$best eq "" || abs($position - $target) < abs($best - $target)} {
        set best $position
      }
    }
    dict set used_tracks $layer $best 1
    set width [um [[$tech findLayer $layer] getWidth]]
    set inset [expr {$::pin_length / 2}]
    switch $edge {
      west  { set location [list $inset $best] }
      east  { set location [list [expr {$die_width - $inset}] $best] }
      south { set location [list $best $inset] }
      north { set location [list $best [expr {$die_height - $inset}]] }
    }
    if {$edge in {west east}} {
      set size [list $::pin_length $width]
    } else {
      set size [list $width $::pin_length]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

# List the port bits that a pin plan entry names, lane by lane
proc select_ports {selectors} {
  global block placed_ports
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set base $name
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    dict lappend buses $base [list $bit $name]
  }
  set selected {}
  foreach selector $selectors {
    set lane ""
    regexp {^(.*)/(\d)$} $selector -> selector lane
    foreach base [lsort [dict keys $buses $selector]] {
      set bits [lsort -index 0 -integer [dict get $buses $base]]
      set width [llength $bits]
      if {$lane ne "" && $width < 2} {
        continue
      }
      foreach bit $bits {
        lassign $bit index name
        if {[dict exists $placed_ports $name]} {
          continue
        }
        if {$lane ne "" && $index / ($width / 2) != $lane} {
          continue
        }
        lappend selected $name
        dict set placed_ports $name 1
      }
    }
  }
  return $selected
}

# Place the pins by the pin plan
set used_tracks [dict create]
set placed_ports [dict create]
foreach entry $pin_plan {
  lassign $entry edge span layers selectors
  set ports [select_ports $selectors]
  if {$edge in {west east}} {
    set ports [lreverse $ports]
  }
  puts "floorplan: [llength $ports] pins on the $edge edge for $selectors"
  place_edge_pins $ports $edge $span $layers
}

# Pair each chain's scan input and output in its own stretch of the south
# edge, west to east, so that chains stitched by location start and end
# near their pins
lassign $scan_pin_span start end
set slot [expr {($end - $start) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ports [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"]
  foreach port $ports {
    dict set placed_ports $port 1
  }
  place_edge_pins $ports south [list [expr {$start + $chain * $slot}] [expr {$start + ($chain + 1) * $slot}]] $scan_pin_layers
}
puts "floorplan: $scan_chains scan input and output pairs on the south edge"

# Check that every signal port has a pin
foreach bterm [$block getBTerms] {
  if {![dict exists $placed_ports [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    error "floorplan: port [$bterm getName] is in no pin group"
  }
}

# Insert taps and end caps, keeping rows a halo away from the macros
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Swap the plain flops for their scan twins
swap_scan_flops

save_stage
