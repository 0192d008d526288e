set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(d\w+)$} [$master getName] -> kind]} {
    continue
  }
  set twin [$db findMaster $scan_twin_prefix$kind]
  if {$twin == "NULL"} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  [$replacement findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped for their scan twins"
