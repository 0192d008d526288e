source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# libraries of both corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_FAST)] {
  read_liberty $lib
}

read_db $::env(PLACED).odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# modes and scenes
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene func_slow -mode func -liberty $::env(LIBS_SLOW)
define_scene func_fast -mode func -liberty $::env(LIBS_FAST)
define_scene shift_slow -mode shift -liberty $::env(LIBS_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIBS_FAST)
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# mean of the early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set total 0.0
  set count 0
  foreach {match early late} [regexp -all -inline {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] != "NULL" && [$inst findITerm Q] != "NULL"}]
}

# registers that take a memory's read data, directly or behind buffers and inverters
proc read_registers {memory} {
  set found {}
  set nets {}
  foreach iterm [$memory getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst == $memory || ![$load isInputSignal]} {
          continue
        }
        if {[is_register $inst]} {
          lappend found $inst
          continue
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_arrival {net scene} {
  set driver [driver_pin $net]
  if {$driver == "NULL"} {
    return 0.0
  }
  return [clock_arrival [$driver getName] $scene]
}

# the net and every tree net below it, through tree buffers only, so that the logical clock stays the same
proc tree_nets {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $::clock_buffers} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output != "NULL"} {
        lappend found $output
      }
    }
  }
  return $found
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tree net whose driver, plus the expected delay to the memory pin, lands closest to the target
proc choose_tap {nets target delay pin_place skip} {
  lassign $pin_place pin_x pin_y
  set best ""
  set best_error 1e9
  foreach net $nets {
    if {$net in $skip} {
      continue
    }
    set arrival [driver_arrival $net func_slow]
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival + $delay + [wire_delay $net $pin_place] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# about 0.1 ns a millimetre of buffered clock wire at the slow corner
proc wire_delay {net pin_place} {
  lassign $pin_place pin_x pin_y
  set driver [driver_pin $net]
  if {$driver == "NULL"} {
    return 0.0
  }
  lassign [pin_center $driver] x y
  return [expr {1e-4 * (abs($x - $pin_x) + abs($y - $pin_y)) / double($::units)}]
}

# The memory clock pin hangs on a tree net that arrives one offset ahead of its read registers, through
# a buffer of its own at the pin edge. The buffer's delay is measured after each try and the tap chosen again.
proc hang_memory_clock {memory net offset} {
  set name [$memory getName]
  set registers [read_registers $memory]
  set arrivals {}
  foreach register $registers {
    lappend arrivals [clock_arrival "[$register getName]/CLK" func_slow]
  }
  set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$reference - $offset}]

  set pin [$memory findITerm A_CLK]
  set box [$memory getBBox]
  lassign [pin_center $pin] pin_x pin_y
  set halo [expr {round(($::macro_halo + 2.0) * $::units)}]
  if {[$memory getOrient] == "MX"} {
    set buffer_y [expr {[$box yMax] + $halo}]
  } else {
    set buffer_y [expr {[$box yMin] - $halo}]
  }
  set place [list $pin_x $buffer_y]
  set location [list [expr {$pin_x / double($::units)}] [expr {$buffer_y / double($::units)}]]

  # other memories' own buffers are no taps
  set nets {}
  foreach candidate [tree_nets $net] {
    if {![string match memory_clock* [$candidate getName]]} {
      lappend nets $candidate
    }
  }

  set delay 0.15
  set tried {}
  set best ""
  set best_error 1e9
  set input ""
  for {set round 0} {$round < 4} {incr round} {
    set tap [choose_tap $nets $target $delay $place $tried]
    if {$tap eq ""} {
      break
    }
    lappend tried $tap
    if {$input eq ""} {
      $pin connect $tap
      set buffer [insert_buffer -buffer_cell $::memory_clock_buffer -load_pins [get_pins "$name/A_CLK"] \
        -location $location -buffer_name memory_clock -net_name memory_clock]
      if {[catch {get_name $buffer} buffer_name]} {
        set buffer_name [$buffer getName]
      }
      set input [[[ord::get_db_block] findInst $buffer_name] findITerm A]
    } else {
      $input disconnect
      $input connect $tap
    }
    estimate_parasitics -placement
    set arrival [clock_arrival "$name/A_CLK" func_slow]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $tap
      set best_error $error
    }
    if {$error < 0.04} {
      break
    }
    set delay [expr {$arrival - [driver_arrival $tap func_slow] - [wire_delay $tap $place]}]
  }
  if {[$input getNet] != $best} {
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
  }
  set_dont_touch [get_cells $buffer_name]
  set arrival [clock_arrival "$name/A_CLK" func_slow]
  puts [format "memory clock: %s on %s, %d read registers at %.3f ns, pin at %.3f ns, offset %.3f ns" \
    $name [$best getName] [llength $registers] $reference $arrival [expr {$reference - $arrival}]]
}

# spread of the register clock arrivals, macros and clock gates left out
proc register_arrivals {clock scene} {
  set low 1e9
  set high -1e9
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match *gcp* [$master getName]]} {
      continue
    }
    set arrival [clock_arrival [get_full_name $pin] $scene]
    if {$arrival eq ""} {
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set total [expr {$total + $arrival}]
    incr count
  }
  return [format "%s %s: %d registers, arrival %.3f to %.3f ns, mean %.3f, spread %.3f" \
    $clock $scene $count $low $high [expr {$total / $count}] [expr {$high - $low}]]
}

proc report_stage {stem} {
  set file [open $stem.txt w]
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
  with_output_to_variable text {report_tns -max -digits 3}
  puts $file [string trim $text]
  with_output_to_variable text {report_tns -min -digits 3}
  puts $file [string trim $text]
  foreach scene {func_slow func_fast} {
    foreach clock {core_clk fabric_clk} {
      puts $file [register_arrivals $clock $scene]
    }
  }
  with_output_to_variable text {report_design_area}
  puts $file [string trim $text]
  puts $file "instances [llength [[ord::get_db_block] getInsts]]"
  close $file
  puts [exec cat $stem.txt]
  report_checks -path_delay max -scenes func_slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $stem.setup.txt
  report_checks -path_delay min -scenes func_fast -group_path_count 20 -digits 3 > $stem.hold.txt
}

# memory clock pins off the tree
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  lappend memory_clocks $inst [$pin getNet]
  $pin disconnect
}

# spare clock gates off the tree
if {[info exists ::env(SPARE_ISLANDS)]} {
  source $::env(SPARE_ISLANDS)
  source flow/spare_clock.tcl
  set coarse_gate u_band_clock_gate.u_cell
  set spare_taken [spare_gates_off $block $spare_islands]
}

# register trees
# Liberty's fanout limit of 8 binds clock nets too, so clusters hold 8 sinks at most.
# The drive-16 buffer is for the tree alone: it is freed here and barred again before repair.
set clock_only_cells {sg13g2_buf_16 sg13g2_inv_16}
set clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
unset_dont_use $clock_only_cells
estimate_parasitics -placement
# Release 1.2 drives the sink clusters with one buffer size for power (CTS_SINK_BUFFER, flow/lp.mk); 1.0 leaves
# the choice to the tree builder.
set sink_buffer_option {}
if {[info exists ::env(CTS_SINK_BUFFER)] && $::env(CTS_SINK_BUFFER) ne ""} {
  set sink_buffer_option [list -sink_clustering_buffer $::env(CTS_SINK_BUFFER)]
}
# Release 1.4 gives the tree a looser skew limit (CTS_MAX_SKEW, flow/fix.mk); the others keep 0.15 ns.
set max_skew [expr {[info exists ::env(CTS_MAX_SKEW)] && $::env(CTS_MAX_SKEW) ne "" ? $::env(CTS_MAX_SKEW) : 0.15}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 -sink_clustering_size 8 \
  -max_skew $max_skew -max_sink_slew 0.25 -apply_ndr none {*}$sink_buffer_option
set_dont_use $dont_use_cells
if {[info exists ::env(SPARE_ISLANDS)]} {
  spare_gates_on $block $spare_taken $max_fanout $::env(REPORTS)/spare_clock.txt
}

# memory clocks ahead of their read registers
# Clock to read data leaves about 0.3 ns of the slow-corner period, so each memory is clocked 0.4 ns ahead
# of its read registers. The same offset eases hold into the memory.
set ::clock_tree_built 1
set memory_clock_buffer sg13g2_buf_8
estimate_parasitics -placement
foreach {memory net} $memory_clocks {
  hang_memory_clock $memory $net 0.4
}

# constraints again, now against the built tree
read_sdc -mode shift $::env(SDC_SHIFT)
read_sdc -mode func $::env(SDC_FUNC)
set_mode func
estimate_parasitics -placement
set reports $::env(REPORTS)
report_stage $reports/tree

# repair at both corners in both modes
# Hold into the memories needs about 0.1 ns in hand at the fast corner once wires are extracted.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
report_stage $reports/repair
set file [open $reports/memory_offset.txt w]
foreach {memory net} $memory_clocks {
  set registers [read_registers $memory]
  foreach scene {func_slow func_fast} {
    set total 0.0
    foreach register $registers {
      set total [expr {$total + [clock_arrival "[$register getName]/CLK" $scene]}]
    }
    set reference [expr {$total / [llength $registers]}]
    set arrival [clock_arrival "[$memory getName]/A_CLK" $scene]
    puts $file [format "%-28s %-9s read registers %.3f  pin %.3f  offset %.3f" \
      [$memory getName] $scene $reference $arrival [expr {$reference - $arrival}]]
  }
}
close $file
puts [exec cat $reports/memory_offset.txt]

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v
