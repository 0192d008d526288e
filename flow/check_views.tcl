source flow/settings.tcl
set_thread_count $::env(CHECK_THREADS)
set part $::env(CHECK_PART)
set report [open $::env(CHECK_REPORT) w]

# worst slack of each interface
proc interface_slacks {{label slack}} {
  foreach {name clock ports} $::env(CHECK_GROUPS) {
    set inputs [get_ports -quiet -filter "direction==input" $ports]
    set outputs [get_ports -quiet -filter "direction==output" $ports]
    if {[llength $inputs] + [llength $outputs] != [llength $ports]} {
      error "$name: [llength $ports] ports listed, [expr {[llength $inputs] + [llength $outputs]}] found"
    }
    set slacks {}
    foreach delay {max min} {
      set worst none
      foreach {from to} [list $inputs [get_clocks $clock] [get_clocks $clock] $outputs] {
        if {![llength $from] || ![llength $to]} {
          continue
        }
        with_output_to_variable text {report_checks -from $from -to $to -path_delay $delay -format end -digits 4}
        foreach {match slack} [regexp -all -inline {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
          if {$worst eq "none" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      lappend slacks $worst
    }
    puts $::report "$label $name [join $slacks]"
  }
}

# earliest and latest clock pin
proc clock_latency {args} {
  with_output_to_variable text {report_clock_latency {*}$args -digits 4}
  set latency {}
  set clock ""
  set edges ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set edges ""
    }
    regexp {^(rise|fall) -> (rise|fall)} $line edges
    if {$edges eq "rise -> rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $line -> early late]} {
      dict set latency $clock [list $early $late]
    }
  }
  return $latency
}

# The block's constraints count each port's budget from the clock arrival at a reference register, the early one
# for an input's min and an output's max delay and the late one otherwise. The constraints as read name it.
proc references {ports} {
  set written [file rootname $::env(CHECK_REPORT)].sdc
  write_sdc $written
  set source [open $written]
  set lines [split [read $source] "\n"]
  close $source
  set pins {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay\s} $line -> direction]
        || ![regexp {\[get_ports (?:\{([^\}]*)\}|([^\s\]]+))\]\s*$} $line -> braced bare]} {
      continue
    }
    set listed [string cat $braced $bare]
    set pin ""
    if {[regexp -- {-reference_pin \[get_pins (?:\{([^\}]*)\}|([^\s\]]+))\]} $line -> braced bare]} {
      set pin [string cat $braced $bare]
    }
    set edge [expr {[string match "* -clock_fall *" $line] ? "fall" : "rise"}]
    set sides {}
    foreach side {min max} {
      if {[string match "* -$side *" $line]} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {min max}
    }
    foreach port $listed {
      foreach side $sides {
        if {[dict exists $pins $port $side] && [dict get $pins $port $side] ne [list $direction $pin $edge]} {
          error "$port: $side delays from more than one reference"
        }
        dict set pins $port $side [list $direction $pin $edge]
      }
    }
  }
  foreach port [lmap object $ports {get_property $object full_name}] {
    foreach side {min max} {
      if {![dict exists $pins $port $side]} {
        error "$port: no $side delay in the block's constraints"
      }
      lassign [dict get $pins $port $side] direction pin edge
      set time 0.0
      if {$pin ne ""} {
        set early [expr {($direction eq "input") == ($side eq "min")}]
        set time [get_property [get_pins $pin] arrival_[expr {$early ? "min" : "max"}]_$edge]
      }
      puts $::report [format "reference %s %s %.4f" $port $side $time]
    }
  }
}

# mean clock arrival
proc arrivals {label pins} {
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]
        && abs($early) < 1e6 && abs($late) < 1e6} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {![llength $times]} {
    puts $::report "arrival $label 0"
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $::report [format "arrival %s %d %.4f %.4f %.4f" $label [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

if {$part eq "model"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design $::env(CHECK_TOP)
  puts $report "model [get_property [get_property [get_cells $::env(CHECK_INSTANCE)] liberty_cell] full_name]"

  # The model's delay arcs come without derates and its checks with the block's own, so the chip's derates go on
  # cell delays and nets alone.
  source $::env(CHECK_CLOCKS)
  set ::sta_crpr_enabled $::env(CHECK_CRPR)
  set_timing_derate -early -cell_delay $derate_early
  set_timing_derate -late -cell_delay $derate_late
  set_timing_derate -early -net_delay $derate_early
  set_timing_derate -late -net_delay $derate_late
  source $::env(CHECK_BUDGETS)

  interface_slacks

  # The clock tree delay of the model comes without derates, so they go on its part behind the block's pin.
  dict for {clock times} [clock_latency -include_internal_latency] {
    lassign $times early late
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set pin [get_pins $::env(CHECK_INSTANCE)/[get_property $port full_name]]
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    puts $report [format "latency %s %.4f %.4f" $clock [expr {$pin_early + ($early - $pin_early) * $derate_early}] \
      [expr {$pin_late + ($late - $pin_late) * $derate_late}]]
  }
}

if {$part eq "flat"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  read_spef $::env(CHECK_SPEF)

  # The views' constraints must read alone, as the chip reads them, so any file that they source is refused here,
  # the sign-off helper included.
  rename ::source ::check_views_source
  proc ::source {args} {
    error "$::env(CHECK_SDC) sources [lindex $args end]"
  }
  if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    error "$::env(CHECK_SDC) cannot be read: $message"
  }
  rename ::source {}
  rename ::check_views_source ::source
  foreach {name clock ports} $::env(CHECK_GROUPS) {
    if {![llength [get_clocks -quiet $clock]]} {
      error "$::env(CHECK_SDC) has no clock $clock"
    }
  }

  set ::sta_crpr_enabled $::env(CHECK_CRPR)

  # resets timed by their release, as their models are
  foreach port $::env(CHECK_RELEASE_PORTS) {
    unset_path_exceptions -setup -from [get_ports $port]
  }

  interface_slacks
  # the credit that the model cannot carry, shown beside
  if {!$::env(CHECK_CRPR)} {
    set ::sta_crpr_enabled 1
    interface_slacks credited
    set ::sta_crpr_enabled 0
  }
  references [get_ports [concat {*}[lmap {name clock ports} $::env(CHECK_GROUPS) {set ports}]]]
  dict for {clock times} [clock_latency] {
    puts $report "latency $clock [join $times]"
  }

  # registers of each clock
  set clocks [lmap object [all_clocks] {get_property $object full_name}]
  foreach clock $clocks {
    set registers($clock) {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      if {![get_property $cell is_macro] && ![get_property $cell is_clock_gate]} {
        dict set registers($clock) [get_property $cell full_name] $pin
      }
    }
    arrivals "all $clock" [dict values $registers($clock)]
  }

  # registers on port paths
  foreach {group clock ports} $::env(CHECK_GROUPS) {
    set ends {}
    set inputs [get_ports -quiet -filter "direction==input" $ports]
    if {[llength $inputs]} {
      set ends [get_fanout -from $inputs -endpoints_only]
    }
    set outputs [get_ports -quiet -filter "direction==output" $ports]
    if {[llength $outputs]} {
      set ends [concat $ends [get_fanin -to $outputs -startpoints_only]]
    }
    set pins {}
    foreach pin $ends {
      if {![get_property $pin is_port]} {
        set cell [get_property [get_property $pin instance] full_name]
        if {[dict exists $registers($clock) $cell]} {
          dict set pins $cell [dict get $registers($clock) $cell]
        }
      }
    }
    arrivals "$group $clock" [dict values $pins]
  }
}

if {$part eq "lef"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(CHECK_LEF)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design $::env(CHECK_TOP)

  # die round the block
  set master [[ord::get_db] findMaster $::env(TOP)]
  if {$master eq "NULL"} {
    error "the LEF has no macro $::env(TOP)"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin 100.0
  set width [expr {double([$master getWidth]) / $units + 2 * $margin}]
  set height [expr {double([$master getHeight]) / $units + 2 * $margin}]
  initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list 10 10 [expr {$width - 10}] [expr {$height - 10}]]
  place_inst -name $::env(CHECK_INSTANCE) -location [list $margin $margin] -status FIRM

  # pins and obstructions
  set instance [[ord::get_db_block] findInst $::env(CHECK_INSTANCE)]
  set box [$instance getBBox]
  puts $report "block [$master getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    set pin [$iterm getBBox]
    puts $report "pin [$mterm getName] [$mterm getSigType] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]\
      [join [lsort -unique $layers] ,]"
  }
  lassign [$instance getOrigin] x y
  foreach shape [$master getObstructions] {
    puts $report "obstruction [[$shape getTechLayer] getName] [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}]\
      [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]"
  }
}

puts $report "end"
close $report
