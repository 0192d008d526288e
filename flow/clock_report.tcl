# The clock trees of a finished layout, for the before-and-after tables of release 1.2: buffers by size and
# level, register clock arrivals (latency and skew) at both corners, and the clock gating checks of the gates.
# Reads the finished database and the finishing stage's extraction; writes CLOCK_REPORT.
source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_FAST)] {
  read_liberty $lib
}
read_db $::env(FINISHED).odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
define_scene func_slow -mode func -liberty $::env(LIBS_SLOW)
define_scene func_fast -mode func -liberty $::env(LIBS_FAST)
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FINISHED).spef

set file [open $::env(CLOCK_REPORT) w]

# mean of the early and late arrival of the rising clock edge at a pin
proc arrival {pin scene} {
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

# tree cells: every buffer whose input net is a clock net, level by level from the clock ports and through gates
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
foreach clock {core_clk fabric_clk} {
  set level 0
  set nets [list [$block findNet $clock]]
  set sizes [dict create]
  set behind [dict create]
  set seen [dict create]
  set gates 0
  set levels 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        if {[regexp {^sg13g2_buf_} $master] && [[$iterm getMTerm] getName] eq "A"} {
          dict set seen [$inst getName] 1
          dict incr sizes $master
          set levels [expr {max($levels, $level + 1)}]
          lappend next [[$inst findITerm X] getNet]
        } elseif {$master in $gate_masters && [[$iterm getMTerm] getName] eq "CLK"} {
          dict set seen [$inst getName] 1
          if {[$inst getName] ne "u_band_clock_gate.u_cell"} {
            incr gates
          }
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
    incr level
  }
  puts $file "$clock: $levels levels of buffers, $gates clock gates; buffers [lsort -stride 2 [dict get $sizes]]"
}

# register clock arrivals, gates and macros left out
foreach clock {core_clk fabric_clk} {
  foreach scene {func_slow func_fast} {
    set low 1e9
    set high -1e9
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
      if {[$master isBlock] || [string match *gcp* [$master getName]]} {
        continue
      }
      set time [arrival [get_full_name $pin] $scene]
      if {$time eq ""} {
        continue
      }
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      set total [expr {$total + $time}]
      incr count
    }
    puts $file [format "%s %s: %d registers, latency %.3f to %.3f ns, mean %.3f, skew %.3f" \
      $clock $scene $count $low $high [expr {$total / $count}] [expr {$high - $low}]]
  }
}

# the clock gating checks at the gates' enables
set enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $gate_masters} {
    lappend enables [get_pins [$inst getName]/GATE]
  }
}
foreach scene {func_slow func_fast} {
  foreach {kind delay} {setup max hold min} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -to $enables -format end -group_path_count 1}
    set worst ""
    foreach {match slack} [regexp -all -inline {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "clock report: no clock gating check found in $scene $kind"
    }
    puts $file [format "clock gating %-9s %-5s worst slack %s over %d gates" $scene $kind $worst [llength $enables]]
  }
}
close $file
puts [exec cat $::env(CLOCK_REPORT)]
