# zrop scan shift mode

# Scan clock, 100 MHz
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Select the scan path, with every register on clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers, loads, derates and resets
source [file join [file dirname [info script]] zrop_ports.sdc]

# Port budgets from the mean clock arrival, half the period on every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_port_budget $core $clk_period 0.50 {alloc_* cmpl_* color_* l2_*}
set_port_budget $core $clk_period 0.50 \
  {axi_aw* axi_w* axi_b* axi_ar* axi_rdata axi_rready axi_rresp axi_rvalid}
set_port_budget $core $clk_period 0.50 {axi_clk_phase test_mode scan_en scan_in scan_out}
