set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc trace_clock {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return unconnected
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver == "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm == "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm == "NULL"} {
      return [$inst getName]
    }
  }
  return deep
}

proc is_synchronizer {name} {
  foreach instance $::synchronizer_instances {
    if {[regexp "(^|\\.)[string map {[ \\[ ] \\]} $instance](\\\[\\d+\\\])?\\." $name]} {
      return 1
    }
  }
  return 0
}

# flip-flops by clock domain
array unset domain_flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL"} {
    continue
  }
  set domain [trace_clock [$inst findITerm CLK]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend domain_flops($domain) [list $inst $x $y]
  incr scan_flops
}
set domains [lsort [array names domain_flops]]
foreach domain $domains {
  puts "scan: domain $domain holds [llength $domain_flops($domain)] flip-flops"
}
if {[llength $domains] > $scan_chains} {
  error "scan: [llength $domains] clock domains for $scan_chains chains"
}

# chains per domain by size, at least one each
set remaining [expr {$scan_chains - [llength $domains]}]
array unset domain_chains
set shares {}
foreach domain $domains {
  set domain_chains($domain) 1
  set exact [expr {double([llength $domain_flops($domain)]) * $scan_chains / $scan_flops}]
  lappend shares [list $domain $exact]
}
while {$remaining > 0} {
  set best ""
  set best_gap -1e9
  foreach share $shares {
    lassign $share domain exact
    set gap [expr {$exact - $domain_chains($domain)}]
    if {$gap > $best_gap} {
      set best $domain
      set best_gap $gap
    }
  }
  incr domain_chains($best)
  incr remaining -1
}

# stripes along x; each chain climbs the left half of its stripe and comes down the right half
set chains {}
foreach domain $domains {
  set flops [lsort -integer -index 1 $domain_flops($domain)]
  set count [llength $flops]
  set parts $domain_chains($domain)
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
    set chain {}
    foreach entry [concat $up $down] {
      lappend chain [lindex $entry 0]
    }
    lappend chains [list [lindex $stripe 0 1] $domain $chain]
  }
}

# a chain never ends on a synchronizer or on a flip-flop that drives a port
proc can_end {inst} {
  if {[is_synchronizer [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  if {$net != "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  return 1
}

set ordered {}
foreach entry [lsort -index 1 [lsort -integer -index 0 $chains]] {
  lassign $entry x domain chain
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && ![can_end [lindex $chain $end]]} {
    incr end -1
  }
  if {$end < 0} {
    error "scan: no flip-flop in a $domain chain can end it"
  }
  set tail [lindex $chain $end]
  set chain [linsert [lreplace $chain $end $end] end $tail]
  lappend ordered [list $domain $chain]
}

# The core_clk chains take the lowest port numbers and the fabric_clk chain the highest, so that the SDC
# can time each scan port against the clock of its own chain. Within a domain, ports go west to east.
proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
set first 0
foreach domain {core_clk fabric_clk} {
  set count 0
  foreach entry $ordered {
    if {[lindex $entry 0] == $domain} {
      incr count
    }
  }
  set block_ports {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend block_ports [list $index [port_x "scan_in\[$index\]"]]
  }
  set ports [concat $ports [lsort -integer -index 1 $block_ports]]
  incr first $count
}
if {$first != [llength $ordered]} {
  error "scan: chains outside core_clk and fabric_clk"
}
if {$count != 1 || [lindex $ports end 0] != $scan_chains - 1} {
  error "scan: the SDC takes one fabric_clk chain, on the last scan port; found $count"
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

set position 0
foreach entry $ordered {
  lassign $entry domain chain
  set index [lindex $ports $position 0]
  incr position

  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_input getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_input connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # the port was tied low until now
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_output getNet]
  if {$old != "NULL"} {
    $scan_output disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach driver $drivers {
        if {[llength [$driver getITerms]] <= 3 && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_output connect $net
  puts "scan: chain $index in $domain, [llength $chain] flip-flops, ends on [[lindex $chain end] getName]"
}
