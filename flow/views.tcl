# zrop hand-off views

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set design $::env(DESIGN_NAME)
set kind $::env(VIEWS_KIND)
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set ::env(ZROP_CLK_PERIOD_PS) $::env(VIEWS_PERIOD)
set ::clock_tree_built 1
file mkdir $views_dir

# Read the technology, the macros and one corner's cells, cells first for
# the ps and fF units. One corner a session keeps the fast view's
# clock-to-output from taking the slow corner's.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set lib_dir $platform_dir/lib/NLDM
set libs {}
foreach flavour $vt_flavours {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}VT_${corner}_nldm_2*.lib*]] {
    if {[file type $lib] ne "link"} {
      lappend libs $lib
    }
  }
}
foreach macro $macro_masters {
  lappend libs $lib_dir/$macro.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Extract the routed wires
source $platform_dir/setRC.tcl
foreach {layer resistance} $m8_m9_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

if {$kind eq "timing"} {
  # Write the corner's parasitics
  write_spef $views_dir/${design}_$corner.spef
  puts "views: wrote ${design}_$corner.spef"

  # Model the functional mode from the copy of its constraints without the
  # driving cell, which would count the clock port's driver into every arc
  read_sdc $::env(VIEWS_SDC_DIR)/${design}_func.sdc
  write_timing_model -library_name ${design}_func_$corner -cell_name $design \
    $views_dir/${design}_func_$corner.lib
  puts "views: wrote ${design}_func_$corner.lib at $::env(VIEWS_PERIOD) ps"
} elseif {$kind eq "abstract"} {
  # Write the abstract, with every layer in use blocked over the die
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  # Open the reserved M7 tracks in it for the L2 crossbar. Each keeps the
  # layer's spacing clear on both sides of a wire of the layer's width.
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
  set die [$block getDieArea]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set left [$die xMin]
  set rects {}
  set index 0
  set open 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$index % $reserved_period == $reserved_phase} {
      if {$x - $reach > $left} {
        lappend rects [list $left [expr {$x - $reach}]]
      }
      set left [expr {$x + $reach}]
      incr open
    }
    incr index
  }
  if {$left < [$die xMax]} {
    lappend rects [list $left [$die xMax]]
  }
  set obstruction ""
  foreach span $rects {
    append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double([lindex $span 0] - [$die xMin]) / $dbu}] 0.0 \
      [expr {double([lindex $span 1] - [$die xMin]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  }
  set file [open $views_dir/$design.lef]
  set text [read $file]
  close $file
  set obs_start [string first "\n  OBS\n" $text]
  set pattern "(\n    LAYER $reserved_layer ;\n)( *RECT +0 0 \[0-9.\]+ \[0-9.\]+ ;\n)"
  if {$obs_start < 0 || ![regexp -start $obs_start -indices $pattern $text -> head whole]} {
    error "views: the abstract has no single $reserved_layer obstruction over the die"
  }
  set text [string replace $text [lindex $whole 0] [lindex $whole 1] $obstruction]
  set file [open $views_dir/$design.lef w]
  puts -nonewline $file $text
  close $file
  puts "views: wrote $design.lef, with $open $reserved_layer tracks open over the die"

  # Write each mode's constraints as read on this layout, one scene a mode
  set sdc_dir [file dirname $::env(SDC_FILE)]
  foreach mode {func shift capture} {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $libs
    read_sdc -mode $mode [file join $sdc_dir ${design}_$mode.sdc]
    write_sdc -mode $mode $views_dir/${design}_$mode.sdc
    puts "views: wrote ${design}_$mode.sdc"
  }
} else {
  error "views: unknown kind $kind"
}
