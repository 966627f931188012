# zrop layout setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Read the router's own commands, which the make include names
source $::env(PNR_HOOKS)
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

# Read the slow corner alone up to placement and every timing corner from
# the clock tree on, cells first for the ps and fF units. A file that only
# links to another of the kit is skipped, so each library is read once.
set lib_dir $platform_dir/lib/NLDM
if {$stage in $corner_stages} {
  set corner_libs $timing_corners
  define_corners {*}[dict keys $timing_corners]
} else {
  set corner_libs [list "" $slow_corner]
}
set corner_files [dict create]
foreach {corner kit_corner} $corner_libs {
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach flavour $vt_flavours {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}VT_${kit_corner}_nldm_2*.lib*]] {
      if {[file type $lib] ne "link"} {
        read_liberty {*}$scope $lib
        dict lappend corner_files $corner $lib
      }
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$scope $lib_dir/$macro.lib
    dict lappend corner_files $corner $lib_dir/$macro.lib
  }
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

# Read the constraints. From the clock tree on, the scan modes are timed
# at the fast corner beside the functional mode, so that hold is repaired
# in them too. Their port budgets count from clk, which reaches the AXI
# registers later than the rest. The functional constraints must be read
# before any scan mode has its own: read again after them, the functional
# port budgets lose their reference pin's clock latency, and every output
# path then reads over 100 ps short.
proc read_constraints {{modes all}} {
  global stage corner_stages test_modes design
  if {$stage ni $corner_stages} {
    read_sdc $::env(SDC_FILE)
    return
  }
  read_sdc -mode func $::env(SDC_FILE)
  if {$modes eq "all"} {
    foreach mode $test_modes {
      read_sdc -mode $mode [file join [file dirname $::env(SDC_FILE)] ${design}_$mode.sdc]
    }
  }
  set_mode func
}

# Make the modes and their scenes before any parasitics are read, which
# go to the scenes that exist by then
if {$stage in $corner_stages} {
  set_mode func
  foreach mode $test_modes {
    set_mode $mode
    define_scene ${mode}_fast -mode $mode -liberty [dict get $corner_files fast]
  }
  set_mode func
}

# Constrain and set the wire models. A stage may read the constraints
# itself once its wires are extracted, because a second reading with
# another reference pin for the port budgets leaves the first one in force.
if {[info exists constraints_before_tree]} {
  read_constraints func
} elseif {![info exists constraints_after_extraction]} {
  read_constraints
}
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
