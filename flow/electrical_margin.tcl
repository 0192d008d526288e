source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# libraries with their slew and load limits cut to the share kept in hand
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_db $::env(FINISHED).odb
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# the test ports switch in test, so the nets that case analysis holds in this mode are judged too
unset_case_analysis [get_ports {scan_en test_mode}]

set report $::env(MARGIN_REPORT)
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set file [open $report a]
puts $file "pins over the reduced slew limit $slews"
puts $file "pins over the reduced load limit $loads"
close $file
puts "electrical margin: $slews slew and $loads load pins within $::env(MARGIN_PERCENT)% of their limits"
if {$slews + $loads > 0} {
  error "slews or loads within $::env(MARGIN_PERCENT)% of the library's limits"
}
