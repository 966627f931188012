# zrop functional mode

# Set the core clock period, 869 ps after the clock raise. The variable
# ZROP_CLK_PERIOD_PS overrides it, so synthesis and the raise time this file.
set clk_period 909
if {[info exists ::env(ZROP_CLK_PERIOD_PS)]} {
  set clk_period $::env(ZROP_CLK_PERIOD_PS)
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Define axi_clk at the divider's clock gate, which passes every second
# pulse of clk, so the clock rises on edges 1, 5, 9 of clk
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins {u_clock_divider.u_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Hold test mode off, because functional mode has no divider bypass
set_case_analysis 0 [get_ports test_mode]

# Hold scan enable off, so every scan flip-flop takes functional data
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads, derates and resets
source [file join [file dirname [info script]] zrop_ports.sdc]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Raster allocation and shader completion, west edge
set_port_budget $core $clk_period 0.40 {alloc_* cmpl_*}

# Color stage, east edge
set_port_budget $core $clk_period 0.35 {color_*}

# L2 slice, north edge
set_port_budget $core $clk_period 0.55 {l2_*}

# AXI4-Lite, south edge, on axi_clk
set_port_budget $axi [expr {2 * $clk_period}] 0.50 \
  {axi_aw* axi_w* axi_b* axi_ar* axi_rdata axi_rready axi_rresp axi_rvalid}

# Phase, test and scan ports
set_port_budget $core $clk_period 0.50 {axi_clk_phase test_mode scan_en scan_in scan_out}
