# zrop port environment and derates

# Drive every input from the chip's buffer and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate cells and nets by 5% at both ends
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the register files by 10%, because their only view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# Bound the asynchronous resets to half a clock period. They only reach the
# first register of the reset synchronizers, which sample them on the clock.
# The zero input delay only gives the paths a start, the maximum delay
# replaces its check.
set_input_delay 0 -clock clk [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] [expr {0.5 * $clk_period}]

# Drop hold checks on the resets, because they have no phase to the clock
# and the synchronizers retime both edges
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Apply a share of the period to the ports of one interface, counted from
# the clock's mean arrival at the registers
proc set_port_budget {arrival period share ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max [expr {$share * $period}] $inputs
    set_input_delay {*}$arrival -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max [expr {$share * $period}] $outputs
    set_output_delay {*}$arrival -min 0 $outputs
  }
}
