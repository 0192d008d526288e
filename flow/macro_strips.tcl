set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $units)}]
set site_width [expr {round(0.48 * $units)}]
set core [$block getCoreArea]
set core_y [$core yMin]
set core_x [$core xMin]
set halo [expr {round($macro_halo * $units)}]
array unset row_orient
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] != "NULL" && [$inst findITerm Q] != "NULL"}]
}

# registers on a memory pin, directly or through one buffer or inverter; tie nets are passed over
proc driving_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] == "Q"} {
      return $inst
    }
    return ""
  }
  return ""
}

proc pin_registers {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL" || [$net isSpecial]} {
    return {}
  }
  if {[$iterm isOutputSignal]} {
    set found {}
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] == "D" && [is_register [$other getInst]]} {
        lappend found [$other getInst]
      }
    }
    return $found
  }
  set register [driving_register $net]
  if {$register != ""} {
    return [list $register]
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[$other isOutputSignal] && [$inst findITerm A] != "NULL" && [llength [$inst getITerms]] <= 4} {
      set source [[$inst findITerm A] getNet]
      if {$source != "NULL"} {
        set register [driving_register $source]
        if {$register != ""} {
          return [list $register]
        }
      }
    }
  }
  return {}
}

set strip_count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] == "MX"}]

  array unset wanted
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach register [pin_registers $iterm] {
      if {![info exists wanted($register)] && [$register getPlacementStatus] != "FIRM"} {
        set wanted($register) $pin_x
      }
    }
  }

  # rows of the strip, nearest the pin edge first
  set rows {}
  for {set row 0} {$row < $strip_rows} {incr row} {
    if {$pins_up} {
      set edge [expr {[$box yMax] + $halo}]
      set y [expr {$core_y + int(ceil(double($edge - $core_y) / $row_height)) * $row_height + $row * $row_height}]
    } else {
      set edge [expr {[$box yMin] - $halo}]
      set y [expr {$core_y + int(floor(double($edge - $core_y) / $row_height)) * $row_height - ($row + 1) * $row_height}]
    }
    lappend rows [list $y [$box xMin]]
  }

  set requests {}
  foreach register [array names wanted] {
    lappend requests [list $register $wanted($register)]
  }
  foreach request [lsort -integer -index 1 $requests] {
    lassign $request register pin_x
    set width [[$register getMaster] getWidth]
    set target [expr {max([$box xMin], min([$box xMax] - $width, $pin_x - $width / 2))}]
    set target [expr {$core_x + int(ceil(double($target - $core_x) / $site_width)) * $site_width}]
    set best -1
    set best_x 0
    for {set row 0} {$row < [llength $rows]} {incr row} {
      set x [expr {max($target, [lindex $rows $row 1])}]
      if {$best < 0 || abs($x - $target) < abs($best_x - $target)} {
        set best $row
        set best_x $x
      }
    }
    if {$best_x + $width > [$box xMax] + $halo} {
      continue
    }
    set y [lindex $rows $best 0]
    lset rows $best 1 [expr {$best_x + $width}]
    if {![info exists row_orient($y)]} {
      continue
    }
    $register setOrient $row_orient($y)
    $register setLocation $best_x $y
    $register setPlacementStatus FIRM
    lappend ::strip_registers $register
    incr strip_count
  }
}
puts "strips: $strip_count registers placed along the memory pin edges"
