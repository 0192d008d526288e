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
set block [ord::get_db_block]
set reports $::env(REPORTS)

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
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc report_ends {file} {
  set out [open $file w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach delay {max min} {
      with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -format end -group_path_count 5}
      puts $out "$scene $delay\n[string trim $text]"
    }
  }
  foreach delay {max min} {
    with_output_to_variable text {report_tns -$delay -digits 3}
    puts $out [string trim $text]
  }
  close $out
}

# The sign-off extraction takes the rules' capacitance times 1.12 at the slow corner, where this flow reads
# them as they are. On the first layout that cost up to 0.25 ns on long nets and lifted a 0.3 pF net over its
# limit, so each round repairs setup to a margin and loads and slews to the share of settings.tcl.
set eco_setup_margin 0.3
set eco_load_margin $slew_margin
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.1}]

# Release 1.2 times each round as sign-off does instead (ECO_RC_FACTORS in flow/lp.mk): late paths on the
# extraction with the capacitance times the slow factor, early paths times the fast one. On its first layout a
# path of weak cells on long nets read 0.66 ns here and missed by 0.06 ns at sign-off.
set eco_rc_factors [expr {[info exists ::env(ECO_RC_FACTORS)] ? $::env(ECO_RC_FACTORS) : ""}]
proc time_extracted {} {
  global rules reports eco_rc_factors
  extract_parasitics -for_timing -ext_model_file $rules
  if {$eco_rc_factors eq ""} {
    return
  }
  lassign $eco_rc_factors late early
  write_spef $reports/eco.spef
  exec python3 flow/spef_scale.py $reports/eco.spef $late $reports/eco_late.spef
  exec python3 flow/spef_scale.py $reports/eco.spef $early $reports/eco_early.spef
  read_spef -max $reports/eco_late.spef
  read_spef -min $reports/eco_early.spef
  file delete $reports/eco.spef $reports/eco_late.spef $reports/eco_early.spef
}

proc eco_round {round} {
  global block reports rules eco_setup_margin eco_load_margin eco_hold_margin eco_rc_factors

  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getMaster] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $eco_load_margin -cap_margin $eco_load_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  # only new and resized cells move in legalizing
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] == [$inst getMaster]
        && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # wires of every net whose pins changed or moved are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) == [list [$inst getMaster] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: [llength $touched] nets routed again"
  global_route -end_incremental

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/route_drc_$round.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1
  set_thread_count $::env(FLOW_THREADS)

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect

  time_extracted
  report_ends $reports/round_$round.txt
}

# timing on the extracted routes
time_extracted
report_ends $reports/before.txt

# the second round takes what the first round's new wires brought
eco_round 1
eco_round 2

set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"
file copy -force $reports/round_2.txt $reports/after.txt
file copy -force $reports/route_drc_2.rpt $reports/route_drc.rpt

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v
