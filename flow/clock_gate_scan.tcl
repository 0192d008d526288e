# Scan for the clock gates of synthesis: each gate's test enable SCE goes on scan_en, as that of the coarse band
# gate does in the RTL, so that a shift clocks every register of every chain whatever the gates' enables hold.
# Synthesis ties SCE low, which equals scan_en in the functional mode, where scan_en is held at 0.
source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
source flow/libraries.tcl
set gate_cell_pattern sg13g2_slgcp_*

read_db $::env(FLOORPLAN).odb
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  error "clock gate scan: the floorplan has no scan_en net"
}

set moved 0
set already 0
foreach inst [$block getInsts] {
  if {![string match $gate_cell_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net == $scan_enable} {
    incr already
    continue
  }
  $sce disconnect
  $sce connect $scan_enable
  incr moved
}
# a tie cell that held only gate enables is left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL"} {
      set loads [expr {$loads + [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "clock gate scan: $moved gate test enables moved to scan_en, $already already on it, $removed idle tie cells removed"
if {$moved + $already == 0} {
  error "clock gate scan: no clock gate found"
}

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v
