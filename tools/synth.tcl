set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use -quiet $::env(SYNTH_DONT_USE)
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# registers pair by name with the RTL, so that the register-level checks follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $::env(SYNTH_TOP)]
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $assignment
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate > $reports/estimate.txt

write_netlist -flat $::env(SYNTH_NETLIST)
