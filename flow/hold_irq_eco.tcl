source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_FAST)] {
  read_liberty $lib
}
read_db $::env(START).odb
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS)
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene func_slow -mode func -liberty $::env(LIBS_SLOW)
define_scene func_fast -mode func -liberty $::env(LIBS_FAST)
define_scene shift_slow -mode shift -liberty $::env(LIBS_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIBS_FAST)
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc report_ends {file} {
  set out [open $file w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach delay {max min} {
      with_output_to_variable text {report_checks -path_delay $delay -scenes $scene -format end -group_path_count 5}
      puts $out "$scene $delay\n[string trim $text]"
    }
  }
  close $out
}

extract_parasitics -for_timing -ext_model_file $rules
report_ends $reports/before.txt

# start state for the counts
array set start_place {}
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# registers and ports by name, without the DEF escapes
array set register {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^$]*)\$_[A-Z0-9_]+$} $name -> base]} {
    set register($base) $inst
  }
}

proc register_inst {name} {
  global register
  if {![info exists register($name)]} {
    error "no register $name in the start database"
  }
  return $register($name)
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc register_q {name} {
  return [pin_net [register_inst $name] Q]
}

# the net behind a port's input buffer
proc port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    error "no port $port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $port is not taken by one input buffer"
  }
  return [pin_net [[lindex $loads 0] getInst] X]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc load_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# register slave state that the change reads
set write_pending [register_q u_regs.write_pending]
set write_index0 [register_q {u_regs.write_index[0]}]
set write_index1 [register_q {u_regs.write_index[1]}]
set write_index2 [register_q {u_regs.write_index[2]}]
set request_seen [register_q u_status_crossing.u_request_sync.q]
set acknowledge [register_q u_status_crossing.acknowledge]
set core_up [register_q u_core_up_sync.q]
set status_done [register_q {u_status_crossing.transfer[0]}]
set status_hold [register_q {u_status_crossing.transfer[3]}]
set hwdata2 [port_net {ahb_hwdata[2]}]
set haddr2 [port_net {ahb_haddr[2]}]
set haddr3 [port_net {ahb_haddr[3]}]
set haddr4 [port_net {ahb_haddr[4]}]
set hwrite [port_net ahb_hwrite]

# The write strobe of the slave is an AND of the address check, the transfer check and HWRITE, so its other two
# inputs qualify a read exactly as the read data register's enable does.
set strobe [driver_inst [pin_net [register_inst u_regs.write_pending] D]]
if {![string match sg13g2_and3_* [[$strobe getMaster] getName]]} {
  error "the write strobe is a [[$strobe getMaster] getName], not an AND of three"
}
set qualifiers {}
foreach pin {A B C} {
  set net [pin_net $strobe $pin]
  if {$net ne $hwrite} {
    lappend qualifiers $net
  }
}
if {[llength $qualifiers] != 2} {
  error "the write strobe does not take HWRITE from its input buffer"
}
lassign $qualifiers address_good transfer_valid

# registers whose next state changes
set frame_flop [register_inst u_regs.irq_frame]
set read_flops {}
foreach bit {2 8 9} {
  lappend read_flops [register_inst "u_regs.hrdata\[$bit\]"]
}
set chain_flop [register_inst {u_regs.irq_status[1]}]

# new cells
set added {}
set touched {}
proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc add_cell {master name connections} {
  global db block added touched
  set cell [$db findMaster $master]
  if {$cell == "NULL" || ![string match sg13g2_* $master]} {
    error "no approved master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
    lappend touched $net
  }
  lappend added $inst
  return $inst
}

# move a load pin onto a new net; the old net loses that load
proc reconnect {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  lappend touched [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

foreach {layer adjustment} $gr_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock Metal2-Metal5
global_route -start_incremental

# IRQ_STATUS.HOLD: set by a status transfer of a frame done with HOLD, cleared by a W1C write of bit 2
set status_q [new_net {u_regs.irq_status\[2\]}]
set status_next [new_net hold_irq_status_next]
set take_done [new_net hold_irq_take_done]
set hold_fresh [new_net hold_irq_hold_fresh]
set hold_set [new_net hold_irq_set]
set write_status [new_net hold_irq_write_status]
set clear_data [new_net hold_irq_clear_data]
set status_keep [new_net hold_irq_status_keep]
add_cell sg13g2_and3_1 hold_irq_take_done_gate [list A $request_seen B $core_up C $status_done X $take_done]
add_cell sg13g2_nor2b_1 hold_irq_hold_fresh_gate [list A $acknowledge B_N $status_hold Y $hold_fresh]
add_cell sg13g2_and2_1 hold_irq_set_gate [list A $take_done B $hold_fresh X $hold_set]
add_cell sg13g2_and3_1 hold_irq_write_status_gate [list A $write_pending B $write_index1 C $write_index0 X $write_status]
add_cell sg13g2_nor2b_1 hold_irq_clear_data_gate [list A $write_index2 B_N $hwdata2 Y $clear_data]
add_cell sg13g2_nand2_1 hold_irq_status_keep_gate [list A $write_status B $clear_data Y $status_keep]
add_cell sg13g2_a21o_1 hold_irq_status_next_gate [list A1 $status_q A2 $status_keep B1 $hold_set X $status_next]

# IRQ_ENABLE.HOLD
set enable_q [new_net {u_regs.irq_enable\[2\]}]
set enable_next [new_net hold_irq_enable_next]
set index_low_zero [new_net hold_irq_index_low_zero]
set write_enable [new_net hold_irq_write_enable]
add_cell sg13g2_nor2_1 hold_irq_index_low_zero_gate [list A $write_index1 B $write_index0 Y $index_low_zero]
add_cell sg13g2_and3_1 hold_irq_write_enable_gate [list A $write_pending B $write_index2 C $index_low_zero X $write_enable]
add_cell sg13g2_mux2_1 hold_irq_enable_next_gate [list A0 $enable_q A1 $hwdata2 S $write_enable X $enable_next]

# irq_frame takes the third term
set frame_old [pin_net $frame_flop D]
set frame_next [new_net hold_irq_frame_next]
add_cell sg13g2_a21o_1 hold_irq_frame_next_gate [list A1 $status_next A2 $enable_next B1 $frame_old X $frame_next]
reconnect $frame_flop D $frame_next

# read data: bit 2 of IRQ_STATUS and IRQ_ENABLE, and the ID version from 0x01 to 0x02
set read_valid_low [new_net hold_irq_read_valid_low]
set read_valid [new_net hold_irq_read_valid]
add_cell sg13g2_nor2b_1 hold_irq_read_valid_low_gate [list A $hwrite B_N $address_good Y $read_valid_low]
add_cell sg13g2_and2_1 hold_irq_read_valid_gate [list A $read_valid_low B $transfer_valid X $read_valid]
set haddr_low {}
foreach bit {2 3 4} {
  set inverted [new_net hold_irq_haddr${bit}_n]
  add_cell sg13g2_inv_1 hold_irq_haddr${bit}_n_gate [list A [set haddr$bit] Y $inverted]
  set haddr${bit}_n $inverted
}
set index_x11 [new_net hold_irq_index_x11]
set index_x00 [new_net hold_irq_index_x00]
add_cell sg13g2_nor2_1 hold_irq_index_x11_gate [list A $haddr3_n B $haddr2_n Y $index_x11]
add_cell sg13g2_and2_1 hold_irq_index_x00_gate [list A $haddr3_n B $haddr2_n X $index_x00]
set read_irq_status [new_net hold_irq_read_irq_status]
set read_x00 [new_net hold_irq_read_x00]
set read_id [new_net hold_irq_read_id]
set read_irq_enable [new_net hold_irq_read_irq_enable]
add_cell sg13g2_and3_1 hold_irq_read_irq_status_gate [list A $read_valid B $index_x11 C $haddr4_n X $read_irq_status]
add_cell sg13g2_and2_1 hold_irq_read_x00_gate [list A $read_valid B $index_x00 X $read_x00]
add_cell sg13g2_and2_1 hold_irq_read_id_gate [list A $read_x00 B $haddr4_n X $read_id]
add_cell sg13g2_nor2b_1 hold_irq_read_irq_enable_gate [list A $haddr4_n B_N $read_x00 Y $read_irq_enable]

set bit2_old [pin_net [lindex $read_flops 0] D]
set bit8_old [pin_net [lindex $read_flops 1] D]
set bit9_old [pin_net [lindex $read_flops 2] D]
set bit2_none [new_net hold_irq_read_bit2_none]
set bit2_next [new_net hold_irq_read_bit2]
set bit8_next [new_net hold_irq_read_bit8]
set bit9_next [new_net hold_irq_read_bit9]
add_cell sg13g2_a22oi_1 hold_irq_read_bit2_none_gate [list A1 $read_irq_status A2 $status_next B1 $read_irq_enable \
  B2 $enable_next Y $bit2_none]
add_cell sg13g2_nand2b_1 hold_irq_read_bit2_gate [list A_N $bit2_old B $bit2_none Y $bit2_next]
add_cell sg13g2_nor2b_1 hold_irq_read_bit8_gate [list A $read_id B_N $bit8_old Y $bit8_next]
add_cell sg13g2_or2_1 hold_irq_read_bit9_gate [list A $bit9_old B $read_id X $bit9_next]
reconnect [lindex $read_flops 0] D $bit2_next
reconnect [lindex $read_flops 1] D $bit8_next
reconnect [lindex $read_flops 2] D $bit9_next

# the two registers, in scan chain 15 after IRQ_STATUS.ERROR
set chain_q [pin_net $chain_flop Q]
set chain_next {}
foreach iterm [$chain_q getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend chain_next [$iterm getInst]
  }
}
if {[llength $chain_next] != 1} {
  error "[$chain_flop getName] feeds [llength $chain_next] scan inputs"
}
set status_flop [add_cell sg13g2_sdfrbpq_1 {u_regs.irq_status\[2\]$_DFF_PN0_} \
  [list D $status_next Q $status_q SCD $chain_q]]
set enable_flop [add_cell sg13g2_sdfrbpq_1 {u_regs.irq_enable\[2\]$_DFF_PN0_} \
  [list D $enable_next Q $enable_q SCD $status_q]]
reconnect [lindex $chain_next 0] SCD $enable_q
set new_flops [list $status_flop $enable_flop]

# places: free sites near the register slave
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
lassign [centre [concat [list $frame_flop $chain_flop [register_inst {u_regs.irq_enable[1]}]] $read_flops]] target_x target_y
puts "eco: register slave centre at [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] um"

proc net_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc nearest_net {nets x y} {
  set best ""
  foreach net [lsort -unique $nets] {
    lassign [net_centre $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}


# clock leaf of the two registers
set fabric_flops {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[lsearch $new_flops $inst] < 0 && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
      && $clock != "NULL" && [string match *fabric_clk [[$clock getNet] getName]]} {
    lappend fabric_flops $inst
  }
}

# the nearest fabric leaf, or a new leaf buffer on the same branch when that one is full
set leaves {}
foreach inst $fabric_flops {
  lappend leaves [pin_net $inst CLK]
}
set leaf [nearest_net $leaves $target_x $target_y]
if {[load_count $leaf] + 2 > $max_fanout} {
  set leaf_buffer [driver_inst $leaf]
  set branch [pin_net $leaf_buffer A]
  if {[load_count $branch] + 1 > $max_fanout} {
    error "leaf [$leaf getName] and its branch [$branch getName] are both full"
  }
  set leaf [new_net clknet_hold_irq_fabric_clk]
  set buffer [add_cell [[$leaf_buffer getMaster] getName] clkbuf_hold_irq_fabric_clk [list A $branch X $leaf]]
  $leaf setSigType CLOCK
  puts "eco: new leaf buffer [$buffer getName] on [$branch getName]"
}
puts "eco: clock leaf [$leaf getName], [load_count $leaf] loads before"

# runs of abutting fillers in each row
array set runs {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend runs([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
}
set free {}
foreach y [array names runs] {
  set start ""
  foreach filler [lsort -integer -index 0 $runs($y)] {
    lassign $filler x0 x1 inst
    if {$start ne "" && $x0 == $end} {
      set end $x1
      lappend members $inst
      continue
    }
    if {$start ne ""} {
      lappend free [list $y $start $end $members]
    }
    set start $x0
    set end $x1
    set members [list $inst]
  }
  lappend free [list $y $start $end $members]
}

array set row_orient {}
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set row_origin [lindex [$row getOrigin] 0]
}

# each cell takes the nearest run that it fits, flip-flops first
set cleared {}
set order $new_flops
foreach inst $added {
  if {[lsearch $new_flops $inst] < 0} {
    lappend order $inst
  }
}
foreach inst $order {
  # a new leaf buffer goes beside the two registers that it clocks
  if {[info exists buffer] && $inst eq $buffer} {
    lassign [centre $new_flops] target_x target_y
  }
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance ""
  set index 0
  foreach run $free {
    lassign $run y x0 x1
    if {$x1 - $x0 >= $width} {
      set x [expr {max($x0, min($x1 - $width, $target_x - $width / 2))}]
      set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $x]
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "no free run for [$inst getName]"
  }
  lassign $best index x
  lassign [lindex $free $index] y x0 x1 members
  $inst setOrient $row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach filler $members {
    set box [$filler getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      lappend cleared $filler
    }
  }
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $y $x0 $x $members]
  }
  if {$x + $width < $x1} {
    lappend pieces [list $y [expr {$x + $width}] $x1 $members]
  }
  set free [lreplace $free $index $index {*}$pieces]
}

set removed {}
foreach filler [lsort -unique $cleared] {
  lappend removed [$filler getName]
  odb::dbInst_destroy $filler
}
puts "eco: [llength $added] cells placed, [llength $removed] fillers removed under them"

# clock, reset and scan enable of the two registers
proc nearest_with_room {pin flops inst} {
  global max_fanout dbu
  set nets {}
  foreach flop $flops {
    set net [pin_net $flop $pin]
    if {[load_count $net] < $max_fanout} {
      lappend nets $net
    }
  }
  if {$nets eq ""} {
    error "no $pin net with room for another load"
  }
  lassign [centre [list $inst]] x y
  set net [nearest_net $nets $x $y]
  lassign [net_centre $net] net_x net_y
  puts [format "eco: %s/%s on %s, %d loads before, %.1f um away" [$inst getName] $pin [$net getName] \
    [load_count $net] [expr {double(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]]
  return $net
}
foreach inst $new_flops {
  [$inst findITerm CLK] connect $leaf
  lappend touched $leaf
  foreach pin {RESET_B SCE} {
    set net [nearest_with_room $pin $fabric_flops $inst]
    # the scan enable tree is kept from repair, not from a planned load
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $kept
    lappend touched $net
  }
}


global_connect
check_placement -verbose -report_file_name $reports/placement.rpt

# fanout of every net that the change touched
set touched [lsort -unique $touched]
foreach net $touched {
  if {[load_count $net] > $max_fanout} {
    error "net [$net getName] has [load_count $net] loads"
  }
}

# wires of every touched net are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1
set_thread_count $::env(FLOW_THREADS)

filler_placement -prefix HOLD_IRQ_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# counts for the record
set report [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $reports/antenna.rpt]
set moved 0
set new_fillers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)]} {
    if {$start_place($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  } elseif {[lsearch $added $inst] < 0} {
    incr new_fillers
  }
}
set file [open $reports/eco.txt w]
puts $file "cells added [llength $added]"
puts $file "fillers removed [llength $removed]"
puts $file "fillers added $new_fillers"
puts $file "start cells moved $moved"
puts $file "nets touched [llength $touched]"
puts $file "router violations $violations"
puts $file "antenna violations $antennas"
close $file
puts [exec cat $reports/eco.txt]
set file [open $reports/removed.txt w]
puts $file [join [lsort $removed] "\n"]
close $file
set file [open $reports/added.txt w]
foreach inst $added {
  set box [$inst getBBox]
  puts $file [format "%-40s %-18s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $file
set file [open $reports/touched.txt w]
puts $file [join [lsort [lmap net $touched {$net getName}]] "\n"]
close $file

extract_parasitics -for_timing -ext_model_file $rules
report_ends $reports/after.txt

# chain 15 is two flip-flops longer
set source [open $::env(SCAN_RECORD)]
set record [open $::env(RESULT)_scan.log w]
foreach line [split [read $source] "\n"] {
  if {[regexp {^scan: chain (\d+) in fabric_clk, (\d+) flip-flops(.*)$} $line -> chain length rest]} {
    set line "scan: chain $chain in fabric_clk, [expr {$length + 2}] flip-flops$rest"
  }
  if {[string match "scan: chain *" $line]} {
    puts $record $line
  }
}
close $source
close $record

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v
