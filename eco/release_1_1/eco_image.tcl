# Close-up of a partition ECO: its new cells and the nets that were routed again, over the cell outlines

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# the window spans the new cells with a margin
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set new_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $::env(ECO_CELLS)]
if {[llength $new_cells] == 0} { utl::error FLW 1140 "no cell matches $::env(ECO_CELLS)" }
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {ord::dbu_to_microns $value}]
set channel [open $::env(ECO_NETS)]
set nets [lsearch -all -inline -not [split [read $channel] \n] ""]
close $channel
utl::info FLW 1141 "[llength $new_cells] new cells and [llength $nets] nets in $area um"

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $new_cells {
    select -type Inst -name $name -highlight 0
  }
  foreach name $nets {
    select -type Net -name $name -highlight 1
  }
  gui::clear_selections
  save_image -area $area -resolution 0.01 $::env(STAGE_IMAGE)
} false
