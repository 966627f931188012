# zrop ECO setup

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/settings.tcl
source $eco_dir/settings.tcl
source $::env(PNR_HOOKS)
set design $::env(DESIGN_NAME)
set results_dir $::env(RESULTS_DIR)
set stage_dir $results_dir/$stage
file mkdir $stage_dir
set ::clock_tree_built 1

# Time the constraints at the ECO's period, which they take from the environment
set ::env(ZROP_CLK_PERIOD_PS) $eco_period

# Read the technology, the cells of each threshold voltage and the macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Read both timing corners, cells first for the ps and fF units. A file
# that only links to another of the kit is skipped.
set lib_dir $platform_dir/lib/NLDM
define_corners {*}[dict keys $timing_corners]
set corner_files [dict create]
foreach {corner kit_corner} $timing_corners {
  foreach flavour $vt_flavours {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}VT_${kit_corner}_nldm_2*.lib*]] {
      if {[file type $lib] ne "link"} {
        read_liberty -corner $corner $lib
        dict lappend corner_files $corner $lib
      }
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
    dict lappend corner_files $corner $lib_dir/$macro.lib
  }
}

# Load the start of the round
read_db $results_dir/$previous_stage/$design.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Make a scene for each test mode at each corner. The functional mode
# keeps the scenes of the corners, named after them.
set_mode func
foreach mode [lrange $eco_modes 1 end] {
  set_mode $mode
  foreach corner [dict keys $timing_corners] {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_files $corner]
  }
}
set_mode func

# Read each mode's constraints, once the wires are extracted, because the
# port budgets count from the propagated clock arrivals
proc read_constraints {} {
  global eco_modes design
  set sdc_dir [file dirname $::env(SDC_FILE)]
  foreach mode $eco_modes {
    read_sdc -mode $mode [file join $sdc_dir ${design}_$mode.sdc]
  }
  set_mode func
}

# Set the wire models and the cells that repair may use
source $platform_dir/setRC.tcl
foreach {layer resistance} $m8_m9_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $eco_dont_use

# Extract the routed wires for the timer
proc extract_wires {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

# Write the round's database, DEF, netlist and parasitics
proc save_round {} {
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

# Return each standard cell and macro with its master, place and orientation
proc placed_instances {} {
  global block
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# Sort the instances that differ between two snapshots by kind of change
proc instance_changes {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      dict lappend changes resized $name
    }
    if {[lrange $was 1 end] ne [lrange $now 1 end]} {
      dict lappend changes moved $name
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Print the changes by kind and in all, and list them in the round's folder.
# A cell that is both resized and moved counts once in all.
proc report_changes {changes} {
  global stage stage_dir
  set file [open $stage_dir/changes.txt w]
  set all {}
  foreach kind {added removed resized moved} {
    set names [dict get $changes $kind]
    lappend all {*}$names
    foreach name [lsort $names] {
      puts $file "$kind $name"
    }
    puts [format "%s: %-7s %d instances" $stage $kind [llength $names]]
  }
  close $file
  puts [format "%s: changed %d instances in all" $stage [llength [lsort -unique $all]]]
}

# Return the SLVT share of the standard cells in percent, and print it
proc report_slvt_share {} {
  global block stage
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max(1, $cells)}]
  puts [format "%s: SLVT %d of %d cells (%.2f%%)" $stage $slvt $cells $share]
  return $share
}

# Return the worst setup and hold slack over every scene, in ps
proc worst_slacks {} {
  set setup 1e9
  set hold 1e9
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set setup [expr {min($setup, [worst_slack -max -scene $name])}]
    set hold [expr {min($hold, [worst_slack -min -scene $name])}]
  }
  return [list $setup $hold]
}

# Return the count of slew, capacitance and fanout violations
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

# Print the worst hold paths: slack, start and end, each end once
proc report_worst_hold {count} {
  puts [format "%-8s %s" slack "start -> end"]
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count [expr {4 * $count}] -endpoint_path_count 1 \
      -sort_by_slack] {
    set end [get_full_name [$path_end pin]]
    if {[dict exists $seen $end] || [dict size $seen] >= $count} {
      continue
    }
    dict set seen $end 1
    set start [[lindex [$path_end points] 0] pin]
    puts [format "%-8.1f %s -> %s" [sta::time_sta_ui [$path_end slack]] [get_full_name $start] $end]
  }
}

# Print the slack of every scene and the worst paths of each mode
proc report_round_timing {label} {
  global stage eco_modes report_path_count eco_period
  puts "$stage: timing $label at $eco_period ps"
  report_corner_slack
  puts "$stage: $label: [limit_violations] slew, capacitance and fanout violations"
  foreach mode $eco_modes {
    set_mode $mode
    puts "$stage: $label: worst setup paths in $mode"
    report_worst_paths $report_path_count
    puts "$stage: $label: worst hold paths in $mode"
    report_worst_hold $report_path_count
  }
  set_mode func
}
