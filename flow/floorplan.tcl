source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
source $::env(GEOMETRY)

initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro rows
foreach {name place} $macro_places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The memory views leave gaps in their Metal2 to Metal4 blockages, which lure global routes over the macros.
# Block those layers over each macro in full, but for a strip along the pin edge.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_clearance [expr {round($macro_pin_clearance * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bottom [$box yMin]
  set top [$box yMax]
  if {[$inst getOrient] == "MX"} {
    set top [expr {$top - $pin_clearance}]
  } else {
    set bottom [expr {$bottom + $pin_clearance}]
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $bottom [$box xMax] $top
  }
}

# ports
foreach {name place} $pin_places {
  lassign $place layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

source flow/scan_swap.tcl
source flow/pdn.tcl

set_routing_layers -signal $signal_layers
report_design_area
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v
