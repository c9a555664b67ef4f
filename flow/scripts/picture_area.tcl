foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# A window of the layout, in microns, with the instances of each pattern
# highlighted in a colour of their own.
set view {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight $group
    incr group
  }
  save_image -area $::env(PICTURE_AREA) -width 500 $::env(PICTURE_FILE)
}
gui::show $view false
