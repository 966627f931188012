# zrop layout pictures

source [file join [file dirname [info script]] settings.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set_routing_layers -signal $signal_layers

proc draw_pictures {} {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  set resolution [expr {$width / $::env(PICTURE_WIDTH)}]
  gui::fit

  # Draw the cell density in fine bins with the macros and pins. Thousands
  # of cell outlines make a picture many times larger as a file.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::env(PICTURE_FILE)
  puts "picture: wrote $::env(PICTURE_FILE)"

  # Draw the routing congestion, with the macros for reference
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -resolution $resolution $::env(CONGESTION_FILE)
  puts "picture: wrote $::env(CONGESTION_FILE)"
}

# Draw in an offscreen viewer, which save_image needs
gui::show draw_pictures false
