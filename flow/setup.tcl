# zrop layout setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set design $::env(DESIGN_NAME)
set results_dir $::env(RESULTS_DIR)
set stage_dir $results_dir/$stage
file mkdir $stage_dir

# Read the technology, the cells of each threshold voltage and the macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Read the slow corner, cells first for the ps and fF units
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}VT_${slow_corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Load the netlist or the previous stage
if {$previous_stage eq "synth"} {
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  read_db $results_dir/$previous_stage/$design.odb
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Constrain and set the wire models
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
foreach {layer resistance} $m8_m9_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells

# Write the stage's database and DEF
proc save_stage {} {
  global stage_dir design stage
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
  write_verilog $stage_dir/$design.v
  puts "$stage: wrote $stage_dir/$design.odb, $design.def and $design.v"
}

# Convert between database units and microns
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# List the x of the M7 tracks that the L2 crossbar takes, in microns
proc reserved_tracks {} {
  global block tech reserved_layer reserved_period reserved_phase
  set tracks {}
  set index 0
  foreach x [[$block findTrackGrid [$tech findLayer $reserved_layer]] getGridX] {
    if {$index % $reserved_period == $reserved_phase} {
      lappend tracks [um $x]
    }
    incr index
  }
  return $tracks
}

# Return the offset from the core's west edge of the first M5 strap centre,
# on a free M7 track at least a quarter pitch in
proc m5_strap_offset {} {
  global block tech reserved_layer reserved_period reserved_phase strap_m5
  set core_llx [um [[$block getCoreArea] xMin]]
  set pitch [dict get $strap_m5 pitch]
  set index 0
  foreach track [[$block findTrackGrid [$tech findLayer $reserved_layer]] getGridX] {
    set offset [expr {[um $track] - $core_llx}]
    if {$index % $reserved_period != $reserved_phase && $offset >= $pitch / 4} {
      return $offset
    }
    incr index
  }
  error "no free $reserved_layer track for the M5 straps"
}
