proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set mode [setting SDC_MODE func]
set sdc [setting SDC_FILE constraints/$mode.sdc]
set netlist [setting SDC_NETLIST build/flow/synth/dereverb.v]
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set libraries [setting SDC_LIBERTY "build/approved/sg13g2_stdcell_approved_slow_1p08V_125C.lib $sram_lib"]
set ::clock_tree_built [setting SDC_TREE 0]

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design dereverb

# read
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set read_log [sta::redirect_string_end]
set problems {}
if {$failed} {
    lappend problems "read_sdc stopped: $message"
}
foreach line [split $read_log "\n"] {
    if {[regexp {^(Warning|Error)} $line]} { lappend problems $line }
}

# setup
sta::redirect_string_begin
check_setup -verbose
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
    lappend problems "check_setup:\n$setup_log"
}

# paths
puts "mode $mode, sdc $sdc, clock_tree_built $::clock_tree_built, netlist $netlist"
foreach clock [all_clocks] {
    puts "clock [get_name $clock] period [get_property $clock period]"
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_wns
report_tns
report_worst_slack -min

if {[llength $problems]} {
    puts "SDC CHECK FAIL ($mode)"
    foreach problem $problems { puts $problem }
    exit 1
}
puts "SDC CHECK PASS ($mode)"
