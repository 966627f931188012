# zrop routed picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

proc draw_routed {} {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  set resolution [expr {$width / $::env(PICTURE_WIDTH)}]
  gui::fit

  # Draw the signal layers and the macros, without the supply grid and the
  # cell outlines, which would hide the wires
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::env(PICTURE_FILE)
  puts "picture: wrote $::env(PICTURE_FILE)"
}

# Draw in an offscreen viewer, which save_image needs
gui::show draw_routed false
