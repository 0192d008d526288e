# The spare clock gates are taken off the tree before it is built, and each is then hung on the nearest leaf of
# its clock that has room under the fanout limit: on the core clock a leaf of the free-running tree or of the
# band clock behind the coarse gate, whichever is nearer. As sinks of the tree builder they drew a leaf buffer
# each, about 1 mW in all; on a leaf they add one clock pin and a short wire.
proc spare_gates_off {block islands} {
  set taken {}
  foreach island $islands {
    set gate [[$block findInst [lindex $island 3]] findITerm CLK]
    lappend taken $gate [lindex $island 1]
    $gate disconnect
  }
  return $taken
}

# the clock port above a net through tree buffers and the coarse gate, and whether it passed the gate;
# nothing behind any other gate
proc tree_port {net} {
  set behind ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $behind]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [$driver getName] eq $::coarse_gate} {
      set behind $::coarse_gate
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $::clock_buffers} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc spare_gates_on {block taken fanout_limit report_file} {
  set report [open $report_file w]
  # leaves: tree buffers that drive clock pins of registers or gates, with their clock and load count
  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_buffers} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          incr sinks
        }
      }
    }
    if {$sinks == 0 || $loads >= $fanout_limit} {
      continue
    }
    set root [tree_port $net]
    if {$root eq ""} {
      continue
    }
    lappend leaves [list $inst $net {*}$root [[$inst getBBox] xMin] [[$inst getBBox] yMin] $loads]
  }

  set units [$block getDbUnitsPerMicron]
  set longest 0.0
  foreach {gate clock} $taken {
    set box [[$gate getInst] getBBox]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf inst net port behind x y loads
      if {$port ne $clock} {
        continue
      }
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spare clock: no leaf of $clock with room for [[$gate getInst] getName]"
    }
    $gate connect [lindex $best 1]
    set index [lsearch -exact $leaves $best]
    lset leaves $index 6 [expr {[lindex $best 6] + 1}]
    if {[lindex $leaves $index 6] >= $fanout_limit} {
      set leaves [lreplace $leaves $index $index]
    }
    set longest [expr {max($longest, $best_distance / double($units))}]
    lassign $best inst net port behind
    puts $report [format "%-16s %-10s %-28s %-26s %7.1f um" [[$gate getInst] getName] $port \
      [expr {$behind eq "" ? "free-running" : "behind $behind"}] [$net getName] [expr {$best_distance / double($units)}]]
  }
  close $report
  puts [format "spare clock: %d gates hung on leaves of their clocks, the farthest %.1f um from its leaf" \
    [expr {[llength $taken] / 2}] $longest]
}
