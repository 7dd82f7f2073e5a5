# Close-up of one area of a routed database, with the cells that match a pattern highlighted

read_db $::env(STAGE_INPUT)
set area $::env(DETAIL_AREA)

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V7" visible false
  gui::set_display_controls "Layers/V8" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name $::env(DETAIL_CELLS) -highlight 0
  gui::clear_selections
  save_image -area $area -width 1400 $::env(DETAIL_IMAGE)
} false
