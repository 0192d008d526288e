source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# libraries of both corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_FAST)] {
  read_liberty $lib
}
read_db $::env(ROUTED).odb
set reports $::env(REPORTS)

# layout out first, because extraction drops the router's patches
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v
write_verilog -include_pwr_gnd $::env(RESULT)_power.v

# layout checks
check_placement -verbose -report_file_name $reports/placement.rpt
set antennas [check_antennas -report_file $reports/antenna.rpt]
detailed_route -check_only -output_drc $reports/drc.rpt
report_design_area > $reports/area.txt
set cells 0
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fillers
  } else {
    incr cells
  }
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] == "NULL"} {
    incr unrouted
  }
}
set file [open $reports/layout.txt w]
puts $file "antenna violations $antennas"
puts $file "unrouted nets $unrouted"
puts $file "instances $cells, fillers $fillers"
close $file

# timing on extracted wires, each mode at both corners
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene func_slow -mode func -liberty $::env(LIBS_SLOW)
define_scene func_fast -mode func -liberty $::env(LIBS_FAST)
define_scene shift_slow -mode shift -liberty $::env(LIBS_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIBS_FAST)
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULT).spef
read_spef $::env(RESULT).spef

set file [open $reports/timing.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach {kind delay} {setup max hold min} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1}
    set worst ""
    foreach {match slack} [regexp -all -inline {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $file [format "%-10s %-5s worst slack %s" $scene $kind $worst]
  }
}
foreach delay {max min} {
  with_output_to_variable text {report_tns -$delay -digits 3}
  puts $file [string trim $text]
}
foreach scene {func_slow func_fast} {
  with_output_to_variable text {report_clock_skew -scenes $scene -digits 3}
  puts $file "$scene skew\n[string trim $text]"
  with_output_to_variable text {report_clock_latency -scenes $scene -digits 3}
  puts $file "$scene latency\n[string trim $text]"
}
close $file
puts [exec cat $reports/timing.txt]
report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup.txt
report_checks -path_delay min -scenes func_fast -group_path_count 20 -digits 3 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
write_sdc -mode func $::env(RESULT)_func.sdc
write_sdc -mode shift $::env(RESULT)_shift.sdc
