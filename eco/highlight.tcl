# ECO change pictures

# draw the outline, macros and pins with changed nets and cells highlighted
proc draw_highlights {file cells nets} {
  gui::clear_highlights -1
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $nets {
    gui::highlight_net $name 1
  }
  foreach name $cells {
    gui::highlight_inst $name 0
  }
  save_image -width 1600 $file
}
