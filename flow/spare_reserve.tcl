set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spare_blockages {}
foreach island $spare_islands {
  lassign [lindex $island 2] x_low y_low x_high y_high
  lappend spare_blockages [odb::dbBlockage_create $block [expr {round($x_low * $units)}] \
    [expr {round($y_low * $units)}] [expr {round($x_high * $units)}] [expr {round($y_high * $units)}]]
}
puts "spare islands: [llength $spare_blockages] sites held"
