# zrop power grid

set stage pdn
set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the M5 straps on free M7 tracks. A strap pair's centres stand one
# reserved-track period apart, and the strap pitch is a whole number of
# periods, so every via stack from M5 to M8 lands between reserved tracks.
set m7_tracks [[$block findTrackGrid [$tech findLayer $reserved_layer]] getGridX]
set m7_period [um [expr {$reserved_period * ([lindex $m7_tracks 1] - [lindex $m7_tracks 0])}]]
set m5_pair [expr {[dict get $strap_m5 width] + [dict get $strap_m5 spacing]}]
if {abs($m5_pair - $m7_period) > 1e-6 || abs(fmod([dict get $strap_m5 pitch] + 1e-9, $m7_period)) > 1e-6} {
  error "pdn: M5 straps are out of step with the reserved $reserved_layer tracks"
}
set m5_offset [m5_strap_offset]
puts [format "pdn: M5 straps from %.3f um, pitch %.3f um" $m5_offset [dict get $strap_m5 pitch]]

# Core grid: rails, M5 straps, and the M8 and M9 mesh that carries the pins.
# The mesh is as dense as the wide-metal rules allow, and M5 reaches it
# through via stacks, so no M6 straps are needed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] \
  -spacing [dict get $strap_m5 spacing] -pitch [dict get $strap_m5 pitch] -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width [dict get $mesh_m8 width] \
  -spacing [dict get $mesh_m8 spacing] -pitch [dict get $mesh_m8 pitch] -offset [dict get $mesh_m8 offset]
add_pdn_stripe -grid core -layer M9 -nets [dict get $mesh_m9 nets] -width [dict get $mesh_m9 width] \
  -spacing [dict get $mesh_m9 spacing] -pitch [dict get $mesh_m9 pitch] -offset [dict get $mesh_m9 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows [dict get $stack_rows core] \
  -fixed_vias {VIA56 VIA67 VIA78} -cut_pitch $cut_pitch_m5_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grids: M5 straps over each register file join its M4 supply pins
# straight to M8. Each macro gets its own grid, so that its straps stand on
# free M7 tracks wherever the macro lies. pdngen reads the instance name as
# a regular expression, so it is escaped and anchored.
set macro_pair [expr {[dict get $macro_strap_m5 width] + [dict get $macro_strap_m5 spacing]}]
if {abs($macro_pair - $m7_period) > 1e-6 || abs(fmod([dict get $macro_strap_m5 pitch] + 1e-9, $m7_period)) > 1e-6} {
  error "pdn: macro M5 straps are out of step with the reserved $reserved_layer tracks"
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set macro_x [um [[$inst getBBox] xMin]]
  set index 0
  foreach track $m7_tracks {
    if {$index % $reserved_period != $reserved_phase && [um $track] >= $macro_x + [dict get $macro_strap_m5 margin]} {
      break
    }
    incr index
  }
  set grid macro_$macro_count
  set pattern "^[regsub -all {[][\\.]} [$inst getName] {\\&}]\$"
  define_pdn_grid -name $grid -macro -instances [list $pattern] -voltage_domains CORE -halo $macro_halo
  add_pdn_stripe -grid $grid -layer M5 -width [dict get $macro_strap_m5 width] \
    -spacing [dict get $macro_strap_m5 spacing] -pitch [dict get $macro_strap_m5 pitch] \
    -offset [expr {[um $track] - $macro_x}]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -max_columns 1 -max_rows [dict get $stack_rows macro] \
    -fixed_vias {VIA56 VIA67 VIA78} -cut_pitch $cut_pitch_m5_m8
  incr macro_count
}
puts "pdn: $macro_count macro grids"

pdngen

# Block the reserved M7 tracks over the whole die. The grid goes first,
# because its via stacks would otherwise be refused beside the blockages.
set die_height [um [[$block getDieArea] yMax]]
set half_width [expr {[um [[$tech findLayer $reserved_layer] getWidth]] / 2}]
set reserved_x [reserved_tracks]
foreach x $reserved_x {
  create_obstruction -layer $reserved_layer -region [list [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_height]
}
puts "pdn: [llength $reserved_x] $reserved_layer tracks blocked"

# Check that no supply shape on M7 comes within spacing of a reserved track
set reach [expr {$half_width + [um [[$tech findLayer $reserved_layer] getSpacing]]}]
set crossings 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set via_x [lindex [$box getViaXY] 0]
        set shapes [lmap shape [$via getBoxes] {
          list [$shape getTechLayer] [expr {$via_x + [$shape xMin]}] [expr {$via_x + [$shape xMax]}]
        }]
      } else {
        set shapes [list [list [$box getTechLayer] [$box xMin] [$box xMax]]]
      }
      foreach shape $shapes {
        lassign $shape layer x_min x_max
        if {[$layer getName] ne $reserved_layer} {
          continue
        }
        foreach x $reserved_x {
          if {[um $x_min] < $x + $reach - 1e-6 && [um $x_max] > $x - $reach + 1e-6} {
            incr crossings
          }
        }
      }
    }
  }
}
if {$crossings} {
  error "pdn: $crossings supply shapes on $reserved_layer within spacing of a reserved track"
}

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
