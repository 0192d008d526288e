source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)

# one corner a session, so that no view carries another corner's delays
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The layout's database keeps the via resistances of the wire estimates, a tenth of the technology LEF's, and
# extraction reads them from there. The LEF's values are taken before read_db and put back, as sign-off has them.
set via_ohms {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set via_ohms [$layer getName] [$layer getResistance]
  }
}
read_db $::env(FINISHED).odb
dict for {name ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# parasitics of this corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $views/$corner.nominal.spef

# Sign-off scales the nominal capacitance by the corner factor of the extraction rules, wire and coupling alike.
# The scale goes into the SPEF's capacitance unit, which every reader applies, as adjust_rc is not available.
set capacitance_scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
set spef $views/$::env(TOP)_$corner.spef
set nominal [open $views/$corner.nominal.spef]
set scaled [open $spef w]
set unit ""
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    puts $scaled "*C_UNIT [expr {$value * $capacitance_scale}] $unit"
    break
  }
  puts $scaled $line
}
if {$unit eq ""} {
  error "$views/$corner.nominal.spef has no capacitance unit"
}
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $views/$corner.nominal.spef
read_spef $spef

# The integrator's own drivers take the place of the SDC's driving cells, which would otherwise be counted
# into every input arc of the view.
proc read_view_sdc {sdc view} {
  set source [open $sdc]
  set kept [open $view w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* [string trim $line]]} {
      puts $kept $line
    }
  }
  close $source
  close $kept
  read_sdc $view
}

# Each mode's constraints go into the views as sign-off reads them, with the port delays resolved against this
# corner's clock tree, so that the chip reads them without the sign-off helper. Only the mode of commands is timed,
# and set_mode keeps the parasitics.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FUNC)
write_sdc $views/$::env(TOP)_func_$corner.sdc

# functional model
set_mode func_model
read_view_sdc $::env(SDC_FUNC) $views/view_func.sdc
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib

# The functional model holds the scan ports static, with no hold check at scan_in, so shift has a model of its own.
set_mode shift
read_sdc $::env(SDC_SHIFT)
write_sdc $views/$::env(TOP)_shift_$corner.sdc
set_mode shift_model
read_view_sdc $::env(SDC_SHIFT) $views/view_shift.sdc
write_timing_model -library_name $::env(TOP)_${corner}_shift -cell_name $::env(TOP) \
  $views/$::env(TOP)_${corner}_shift.lib

# abstract
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
