# The gated clock tree of a layout: clock gates, tree buffers and the clock nets over the cells, signal and
# supply nets hidden.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible true
select -type Net -name "clknet_*" -highlight 2
select -type Inst -name "clkbuf_*" -highlight 1
select -type Inst -name "clockgate*" -highlight 0
select -type Inst -name "u_band_clock_gate*" -highlight 3
save_image -area $area -resolution 2.5 $::env(PICTURE_LAYOUT)
