# Picture of a stage's layout without the power grid, for the run records

read_db $::env(RESULTS_DIR)/$::env(DMM_IMAGE_STAGE).odb

proc save_layout_image {path} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution 0.2 $path
}

gui::show "save_layout_image $::env(REPORTS_DIR)/$::env(DMM_IMAGE_STAGE).png" false
