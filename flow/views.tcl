source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# one corner a session, so that no view carries another corner's delays
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINISHED).odb

# The integrator's own drivers take the place of the SDC's driving cells, which would otherwise be counted
# into every input arc of the view.
set source [open $::env(SDC_FUNC)]
set kept [open $::env(VIEWS)/view_func.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $kept $line
  }
}
close $source
close $kept

set ::clock_tree_built 1
read_sdc $::env(VIEWS)/view_func.sdc
read_spef $::env(FINISHED).spef
write_timing_model -library_name $::env(TOP)_$::env(VIEW_CORNER) -cell_name $::env(TOP) \
  $::env(VIEWS)/$::env(TOP)_$::env(VIEW_CORNER).lib

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(TOP).lef
}
