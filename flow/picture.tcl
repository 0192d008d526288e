read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]

# save_image needs an area when the window has never been drawn
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set resolution 2.5

# a region in um, or the whole die, with the named cells and nets alone highlighted
gui::set_display_controls "Nets/Signal" visible false
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
  set resolution 0.1
}
if {[info exists ::env(PICTURE_CELLS)]} {
  foreach pattern $::env(PICTURE_CELLS) {
    select -type Inst -name $pattern -highlight 0
  }
}
if {[info exists ::env(PICTURE_NETS)]} {
  foreach pattern $::env(PICTURE_NETS) {
    select -type Net -name $pattern -highlight 1
  }
}
save_image -area $area -resolution $resolution $::env(PICTURE_LAYOUT)
