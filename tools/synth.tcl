# zrop synthesis with gatesyn

array set option {
  top zrop
  out build/zrop/synth
  banks 4
  threads 8
  vt {RVT LVT}
  sdc constraints/zrop_func.sdc
  rtl {}
  netlist {}
  effort medium
}
array set option $argv
set out $option(out)
file mkdir $out

# Read the slow corner, standard cells first for the ps and fF units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $option(vt) {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz]]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

# Time a given netlist at the SDC's period and stop
if {$option(netlist) ne ""} {
  read_rtl -top $option(top) $option(netlist)
  link_design -as_written
  read_sdc -read_dir /opt/signoff $option(sdc)
  report_checks -path_count 50 > $out/paths.txt
  report_checks -path_count 5000 -format end > $out/ends.txt
  puts "timing: $option(netlist), worst slack [worst_slack] ps, total [total_negative_slack] ps"
  exit 0
}

puts "synthesis: NUM_BANKS=$option(banks), Vt $option(vt), $option(threads) threads, into $out"

# Bar the platform's cells and every flop without a scan twin.
# Plain flops map to DFFHQNx1 alone, which the scan insertion swaps for SDFHx1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL*}

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $option(threads)

# Name the resets that every run starts with
set_reset_inputs {rst_n axi_rst_n}

# Read the RTL
read_rtl -top $option(top) -parameter NUM_BANKS=$option(banks) {*}$option(rtl)

# Constrain in functional mode
read_sdc -read_dir /opt/signoff $option(sdc)

# Count port delays from the clock at the registers, as sign-off does with
# the mean arrival, so the estimated tree neither helps inputs nor hurts outputs
set_clock_latency 0 [get_clocks clk]

# Keep the instantiated clock gates, also one whose enable is constant
set gates [get_cells -quiet *.u_icg]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Synthesize, with the stages for the equivalence check
file delete -force $out/stages
synthesize -effort $option(effort) -stages $out/stages

# Write the netlist and the register record
write_netlist $out/$option(top).v
write_register_record -flat $out/registers.tsv

# Report area, cells, paths and the estimate
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 50 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# Count flops, macros and cells of each threshold voltage
set count(cells) 0
set count(flops) 0
set count(macros) 0
set macro_area 0.0
foreach flavour {R L SL} {
  set count($flavour) 0
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr count(cells)
  if {[string match fakeregfile_* $master]} {
    incr count(macros)
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr count(flops)
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    incr count($flavour)
  }
}
set results [open $out/results.txt]
regexp -line {^area (\S+)} [read $results] -> area
close $results
set estimate [open $out/estimate.txt]
set slacks {}
foreach {line value} [regexp -all -inline -line {slack (-?[0-9.]+)$} [read $estimate]] {
  lappend slacks $value
}
set estimated [lindex [lsort -real $slacks] 0]
close $estimate
set worst [worst_slack]
set total [total_negative_slack]

# Write the summary that the run records take
set summary [open $out/summary.txt w]
puts $summary "banks $option(banks)"
puts $summary "cells $count(cells)"
puts $summary "flops $count(flops)"
puts $summary "macros $count(macros)"
puts $summary "rvt $count(R)"
puts $summary "lvt $count(L)"
puts $summary "slvt $count(SL)"
puts $summary "area_um2 $area"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "estimate_ps $estimated"
puts $summary "wns_ps $worst"
puts $summary "tns_ps $total"
close $summary
puts "synthesis: $count(cells) cells, $count(flops) flops, $count(macros) macros, area $area um2, worst slack $worst ps"
puts "synthesis: estimated slack after layout $estimated ps"
puts "synthesis: Vt mix RVT $count(R), LVT $count(L), SLVT $count(SL)"

# Stop if SLVT, when it is read, exceeds the plan's quarter of the cells
if {$count(SL) > 0.25 * $count(cells)} {
  puts "synthesis: SLVT share [format %.1f [expr {100.0 * $count(SL) / $count(cells)}]]% is over 25%"
  exit 1
}
