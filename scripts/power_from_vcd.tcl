# Power from a netlist's own activity

# Check the inputs
foreach name {PLATFORM_DIR POWER_NETLIST POWER_SPEF POWER_SDC POWER_VCD POWER_SCOPE POWER_RUN_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power: error: $name is not set"
    exit 1
  }
}
foreach name {POWER_NETLIST POWER_SPEF POWER_SDC POWER_VCD} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    puts "power: error: $::env($name) is missing or empty"
    exit 1
  }
}
set max_unannotated_pct 3.0
if {[info exists ::env(POWER_MAX_UNANNOTATED_PCT)]} {
  set max_unannotated_pct $::env(POWER_MAX_UNANNOTATED_PCT)
}
set run_dir $::env(POWER_RUN_DIR)
file mkdir $run_dir

# Read the cells of every threshold voltage and the register files, at TT
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set lib_dir $platform_dir/lib/NLDM
foreach flavour $vt_flavours {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}VT_TT_nldm_2*.lib*]] {
    if {[file type $lib] ne "link"} {
      read_liberty $lib
    }
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Read the routed netlist, the functional constraints and the parasitics
puts "power: reading $::env(POWER_NETLIST)"
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
puts "power: reading $::env(POWER_SPEF)"
read_spef $::env(POWER_SPEF)
report_parasitic_annotation

# Annotate the activity of every pin from the dump
puts "power: reading $::env(POWER_VCD) at scope $::env(POWER_SCOPE)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $run_dir/annotation.txt
report_activity_annotation -report_unannotated > $run_dir/unannotated.txt
set annotated 0
set unannotated 0
foreach line [split [exec cat $run_dir/annotation.txt] "\n"] {
  if {[llength $line] == 2 && [string is integer -strict [lindex $line 1]]} {
    if {[lindex $line 0] eq "unannotated"} {
      incr unannotated [lindex $line 1]
    } else {
      incr annotated [lindex $line 1]
    }
  }
}
puts [exec cat $run_dir/annotation.txt]
if {$annotated + $unannotated == 0} {
  puts "power: error: no pin counts in the annotation report"
  exit 1
}
set unannotated_pct [expr {100.0 * $unannotated / ($annotated + $unannotated)}]
puts [format "power: %d of %d pins without activity from the dump (%.2f%%, at most %.1f%%)" \
  $unannotated [expr {$annotated + $unannotated}] $unannotated_pct $max_unannotated_pct]
if {$unannotated_pct > $max_unannotated_pct} {
  puts "power: error: too many pins lack activity, see $run_dir/unannotated.txt"
  exit 1
}

# Report the power by kind
report_power > $run_dir/power.rpt
puts [exec cat $run_dir/power.rpt]
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set kinds {total sequential combinational clock macro pad}
set summary [open $run_dir/kinds.tsv w]
puts $summary "kind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
for {set index 0} {$index < [llength $kinds]} {incr index} {
  puts $summary [join [concat [lindex $kinds $index] [lrange $design [expr {4 * $index}] [expr {4 * $index + 3}]]] "\t"]
}
close $summary
if {!([lindex $design 3] > 0.0)} {
  puts "power: error: the report has no power"
  exit 1
}

# Write each instance
set table [open $run_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [get_cells *] {
  set power [sta::instance_power $inst $scene]
  puts $table [join [concat [get_full_name $inst] [get_property $inst ref_name] $power] "\t"]
  incr count
}
close $table
puts "power: $count instances to $run_dir/instances.tsv"
