set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach blockage $spare_blockages {
  odb::dbBlockage_destroy $blockage
}

array unset row_orient
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

proc spare_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

set created 0
set kept {}
foreach island $spare_islands {
  lassign $island name clock box gate flops cells ties
  foreach cell $cells {
    lassign $cell cell_name master_name x y
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $cell_name]
    set y_units [expr {round($y * $units)}]
    $inst setOrient $row_orient($y_units)
    $inst setLocation [expr {round($x * $units)}] $y_units
    $inst setPlacementStatus LOCKED
    incr created
    if {$master_name ni {sg13g2_slgcp_1 sg13g2_sdfrbpq_1}} {
      lappend kept $cell_name
    }
  }

  # every input on a tie cell; outputs left open
  foreach tie $ties {
    lassign $tie tie_name loads
    set tie_inst [$block findInst $tie_name]
    set net [spare_net $block ${tie_name}_net]
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach load $loads {
      lassign $load load_name pin
      [[$block findInst $load_name] findITerm $pin] connect $net
    }
  }

  # the island's flops behind its own clock gate, whose enable stays tied low until a change re-ties it
  [[$block findInst $gate] findITerm CLK] connect [[$block findBTerm $clock] getNet]
  set gated [spare_net $block ${gate}_clock]
  [[$block findInst $gate] findITerm GCLK] connect $gated
  foreach flop $flops {
    [[$block findInst $flop] findITerm CLK] connect $gated
  }
}
global_connect

# gates and tie cells kept from repair; the tree builder must still reach the clock gates and flops
set_dont_touch [get_cells $kept]
puts "spare islands: $created cells in [llength $spare_islands] islands"
