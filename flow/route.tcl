source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# libraries of both corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_FAST)] {
  read_liberty $lib
}
read_db $::env(CTS).odb

# modes and scenes, against the built tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene func_slow -mode func -liberty $::env(LIBS_SLOW)
define_scene func_fast -mode func -liberty $::env(LIBS_FAST)
define_scene shift_slow -mode shift -liberty $::env(LIBS_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIBS_FAST)
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set reports $::env(REPORTS)

proc report_timing_summary {file} {
  set out [open $file w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach {kind delay} {setup max hold min} {
      with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1}
      set worst ""
      foreach {match slack} [regexp -all -inline {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $out [format "%-10s %-5s worst slack %s" $scene $kind $worst]
    }
  }
  with_output_to_variable text {report_tns -max -digits 3}
  puts $out [string trim $text]
  with_output_to_variable text {report_tns -min -digits 3}
  puts $out [string trim $text]
  with_output_to_variable text {report_design_area}
  puts $out [string trim $text]
  close $out
  puts [exec cat $file]
}

source flow/macro_diodes.tcl

# global route
# Metal2 and Metal3 carry most pin access, so their capacity is cut hardest to keep detailed routing short.
set_routing_layers -signal $signal_layers -clock Metal2-Metal5
foreach {layer adjustment} $gr_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_timing_summary $reports/global_route.txt

# repair on global routes
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
# The repair moves about a thousand nets. Routed again incrementally they left a hundred gcell edges short of
# tracks, where a whole new global route leaves none.
with_output_to_variable route_messages {
  global_route -allow_congestion -congestion_report_file $reports/congestion_repair.rpt -verbose
}
puts $route_messages
estimate_parasitics -global_routing
report_timing_summary $reports/global_route_repair.txt

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement

# approved fillers before detailed routing, so that the router sees the final rows
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $::env(RESULT)_global.odb
write_def $::env(RESULT)_global.def

# Detailed routing starts only from a global route whose crowded edges all keep free tracks. The layer
# adjustments hold back Metal2 and Metal3 for pin access, so an edge over its adjusted capacity with free
# tracks left is no overflow; an edge with none is, and detailed routing does not converge from it.
set report [open $reports/congestion_repair.rpt]
set congested [regexp -all {violation type} [read $report]]
close $report
set short [regexp {GRT-9012|short of free tracks} $route_messages]
set free [regexp {all have free tracks} $route_messages]
puts "global route: $congested gcell edges over their adjusted capacity, [expr {$free ? {all with free tracks} : {some without}}]"
if {$congested > 0 && ($short || !$free) && !$::env(ROUTE_ALLOW_OVERFLOW)} {
  error "global route overflows on gcell edges without free tracks; detailed routing not started"
}

# detailed route, with a wall-clock limit where one is given
set route_options {}
if {$::env(ROUTE_TIME_LIMIT) > 0} {
  set route_options [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1 {*}$route_options
set_thread_count $::env(FLOW_THREADS)

set report [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $reports/antenna.rpt]
set file [open $reports/route.txt w]
puts $file "router violations $violations"
puts $file "antenna violations $antennas"
close $file
puts "detailed route: $violations router violations, $antennas antenna violations"
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v
