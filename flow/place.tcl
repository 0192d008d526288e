source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
source flow/libraries.tcl
source $::env(SYNCHRONIZERS)
source $::env(GEOMETRY)

read_db $::env(FLOORPLAN).odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -late $derate_late -net_delay
set_dont_use $dont_use_cells

# spare islands: sites held through global placement, cells made after stitching
if {[info exists ::env(SPARE_ISLANDS)]} {
  source $::env(SPARE_ISLANDS)
  source flow/spare_reserve.tcl
}

# the placer's own buffering strung long chains on the reset tree, so it only weights nets here
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $place_density

# memory pin strips; global placement moved firm strip registers away, so the strips come after it
set strip_registers {}
source flow/macro_strips.tcl

# Chains are stitched on the final locations. Stitched before placement, the chains were pulled apart by
# the timing-driven placement and the strips, and their long hops crowded the channel mouths.
source flow/scan_stitch.tcl

# one buffer beside each port; the placer skips the ports that case analysis holds, so those get theirs by name
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {test_mode scan_en} {
  set location [lrange [dict get $pin_places $port] 1 2]
  insert_buffer -net $port -buffer_cell $port_buffer -location $location -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered
}
source flow/scan_enable_tree.tcl
if {[info exists ::env(SPARE_ISLANDS)]} {
  source flow/spare_create.tcl
}

estimate_parasitics -placement
repair_design
detailed_placement

# a first look at setup, then repair on placed wires
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(REPORTS)/worst_slack_before_repair.txt
report_tns -digits 3 > $::env(REPORTS)/tns_before_repair.txt
repair_timing -setup -skip_pin_swap
detailed_placement

# the legalizer's last moves of tie cells can leave a few cells off their rows; a second pass settles them
if {[catch {check_placement} message]} {
  detailed_placement
}
foreach register $strip_registers {
  $register setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  puts "placement check: $message"
}

set reports $::env(REPORTS)
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/worst_slack.txt
report_tns -digits 3 > $reports/tns.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt
report_net scan_en > $reports/scan_en.txt

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v

# congestion estimate
foreach {layer adjustment} $gr_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
