# The memory views carry no antenna areas, so the router's antenna check cannot see a net that crosses a memory
# edge, while the layout decks see the memory's gates and drains. Every memory input with a logic driver, and
# every gate that a memory output drives, gets its own diode beside the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $macro_diode]
set diode_count 0

proc place_diode {net iterm} {
  global block diode_master diode_count
  set box [$iterm getBBox]
  set name "macro_diode_$diode_count"
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  incr diode_count
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # tie cells sit beside their pin, with their own drain on the net
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        place_diode $net $iterm
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          place_diode $net $load
        }
      }
    }
  }
}
puts "memory diodes: $diode_count"
detailed_placement
check_placement
global_connect
