# zrop scan flops and chains

# Return the scan twin of a flop that is to be swapped, or nothing
proc scan_twin {inst} {
  global scan_swap synchronizer_pattern
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $name -> base suffix]} {
    return ""
  }
  if {![dict exists $scan_swap $base] || [string match $synchronizer_pattern [$inst getName]]} {
    return ""
  }
  return [[ord::get_db] findMaster "[dict get $scan_swap $base]_$suffix"]
}

# Swap every plain flop for its scan twin under the same name, keeping its
# connections. The twin has more pins, so the instance is made anew.
proc swap_scan_flops {} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin $inst]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
      $inst setLocation {*}$location
      $inst setOrient $orient
      $inst setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops swapped for their scan twins"
}

# Return the net on a pin, making one if the pin has none
proc pin_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Stitch the scan flops into chains by location. A scan flop is any cell
# with SI and SE, since placement may have resized the twins. The flops are
# cut into vertical strips of equal count, west to east, one a chain. Each
# chain runs north through the west half of its strip and back south
# through the east half, so both ends lie near its pins on the south edge.
# The chains go through QN, because the scan twins have no Q.
proc stitch_scan_chains {} {
  global block scan_chains scan_enable_port scan_in_port scan_out_port synchronizer_pattern
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -index 1 -integer $flops]
  set total [llength $flops]
  if {$total < $scan_chains} {
    error "scan: $total scan flops for $scan_chains chains"
  }

  # Tie every scan enable to the port
  set enable [[$block findBTerm $scan_enable_port] getNet]
  foreach flop $flops {
    [[lindex $flop 0] findITerm SE] connect $enable
  }

  set first 0
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    set strip [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {($length + 1) / 2}]
    set north [lsort -index 2 -integer [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -index 2 -integer -decreasing [lrange $strip $half end]]
    set order [concat $north $south]

    # Link scan_in through each flop's SI and QN to scan_out
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set position 0
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set net [pin_net [$inst findITerm QN] "scan_chain_${chain}_$position"]
      incr position
    }
    if {[string match $synchronizer_pattern [$inst getName]]} {
      error "scan: chain $chain ends on synchronizer [$inst getName]"
    }
    set out [$block findBTerm "$scan_out_port\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $net
    remove_dead_logic $old
    lappend lengths $length
  }
  puts "scan: $total flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# Remove a net that now drives nothing, with the tie cells, buffers and
# inverters that drove it, as far back as they drive nothing else
proc remove_dead_logic {net} {
  global block
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_logic $input
  }
}
