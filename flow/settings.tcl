# zrop layout settings

# Kit
set platform_dir $::env(PLATFORM_DIR)
set site_name asap7sc7p5t
set vt_flavours {R L SL}
set tap_master TAPCELL_ASAP7_75t_R
set slow_corner SS
set macro_masters {fakeregfile_128x64 fakeregfile_32x46}

# Keep repair away from weak, scan, clock-gate and SLVT cells, so that
# the SLVT share stays what synthesis chose
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Floorplan: outline, fixed at RTL freeze, in um. The core is 1.6:1 and
# sized for 50% starting utilization of cells and macros; its height is
# 520 rows (65 steps of 2.16 um) and its width a whole number of M4
# pitches (4,680).
set core_width 224.64
set core_height 140.4
set core_margin 2.16
set core_aspect 1.6

# Floorplan: the highest utilization of cells, taps and macros that any
# layout stage may reach in that outline
set max_utilization 0.75

# Floorplan: the range of starting utilization of cells and macros, each
# flop counted as its scan twin, that the outline is sized for
set start_utilization {0.49 0.51}

# Floorplan: macro rows, in um. Each macro has its pin channel on its
# west side. The free length of a row is divided between the gap from
# the reorder buffer to the first bank, the middle gap under the L2
# interface and the east end, in these shares. The middle gap then lies at
# the middle of the north edge, below the L2 pins.
set macro_channel 4.86
set macro_halo {1.08 1.08}
set row_gap_shares {0 0.5 0.5}
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers_per_input 5

# Floorplan: pins. Each entry gives the edge, the span as shares of the
# edge, the layers and the ports in order (west and east from north to
# south, north and south from west to east). NAME/k takes lane k of a
# two-lane bus, whose lane k is its k-th half; every bit is placed once.
set pin_plan {
  {west  {0.04 0.96} {M4 M6} {cmpl_*/0 alloc_* cmpl_reset_req cmpl_reset_ack cmpl_*/1}}
  {east  {0.04 0.96} {M4 M6} {color_*/0 color_ready color_*/1}}
  {north {0.25 0.75} {M5 M7} {l2_req_* l2_ack_* l2_reset_* l2_evict_* l2_fill_*}}
  {south {0.48 0.52} {M5 M7} {rst_n axi_clk_phase clk test_mode scan_en axi_rst_n}}
  {south {0.56 0.86} {M5 M7} {axi_*}}
}
set scan_pin_layers {M5 M7}
set pin_length 0.2
set scan_pin_span {0.02 0.98}

# Floorplan: the L2 crossbar above the block takes every third M7 track
set reserved_layer M7
set reserved_period 3
set reserved_phase 0

# Floorplan: taps
set tap_distance 25

# Power grid, in um. M5 straps repeat at a whole number of reserved-track
# periods, so that each via stack through M7 lands on a free track. M8 and
# M9 straps are as wide and as close as the wide-metal rule allows. The M9
# straps follow the chip's bumps, 43.2 um apart on each rail: the five
# straps under each bump's 16 um pad are of the bump's net, so that the pad
# joins all five, and the two straps between a VSS pad and the next VDD pad
# are VSS (seven VSS to five VDD), which release 1.0's VSS drop needed.
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 3.456}
set mesh_m8 {width 2.0 spacing 1.0 pitch 6.0 offset 4.0}
set mesh_m9 {nets {VSS VSS VSS VSS VSS VDD VDD VDD VDD VDD VSS VSS} width 2.0 spacing 1.6 pitch 43.2 offset 4.0}
set strap_clearance 0.25
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 0.768 margin 0.6}
# Stacks to M8 have at most eight rows of cuts, because the M6 landing of a
# taller stack breaks the deck's 0.64 um limit on M6 width across its
# direction.
set stack_rows {core 4 macro 8}
set cut_pitch_m5_m8 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}
set m8_m9_rc {M8 8.4e-3 M9 8.9e-3}

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set setup_margin 0.0

# Scan: plain flops swap to their scan twin. The reset synchronizers'
# flops stay plain flops, out of the chains.
set scan_chains 16
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_pattern {u_*reset*sync.*}

# Reports
set report_periods {909 869}
set report_path_count 20

# Timing corners from the clock tree on, each with the kit's corner, and
# the scan modes, timed at the fast corner
set timing_corners {slow SS fast FF}
set corner_stages {cts route final}
set test_modes {shift capture}

# Clock tree, in ps. Clock wires are estimated on M5, whose resistance is
# close to that of the layers the tree routes on, in place of the kit's
# far higher default. The register files' clock pins are sinks of the
# same tree as the flops.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 50
set clock_max_skew 25

# Repair after the tree and after global routing, in ps
set tree_setup_margin 25
set route_setup_margin 10
set hold_margin 10

# Routing. A via on a register file's pin comes within the wide-metal
# spacing of the macro's M4 obstruction, so M5 is kept off each pin column
# and the pins are reached along their M4 tracks from the channel. The
# keep-out reaches this far west of the pins, east of them and beyond the
# first and last pin, in um.
set pin_column_layer M5
set pin_column_keepout {0.03 0.076 0.1}
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_iterations 64
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
