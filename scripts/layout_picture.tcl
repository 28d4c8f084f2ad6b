# Display controls need the viewer, so the script reads the design, then runs
# itself again inside the offscreen viewer (QT_QPA_PLATFORM=offscreen).

if {[[ord::get_db] getChip] eq "NULL"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)
  gui::show "source [info script]" false
} else {
  set die [[ord::get_db_block] getDieArea]
  set resolution $::env(PICTURE_RESOLUTION)

  gui::clear_highlights -1
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::env(PICTURE_PNG)
}
