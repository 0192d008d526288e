# The scan enable reaches every scan flip-flop, and repair buffered it as a chain of long nets whose last
# edges stood at the end of the library's slew tables. It gets a planned tree instead: bisection groups the
# loads into clusters of at most the fanout limit, a buffer at each cluster's centre drives it, and the
# same is done with those buffers, level by level, until the port buffer drives no more than the limit.
# Repair resizes and removes buffers put in by hand, so the tree is kept from it.

proc bisect {loads} {
  if {[llength $loads] <= $::max_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $loads
}

set block [ord::get_db_block]
set root ""
foreach iterm [[$block findNet scan_en] getITerms] {
  if {[$iterm isInputSignal]} {
    set root [[[$iterm getInst] findITerm X] getNet]
  }
}
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set level 0
set tree_names {}
while {[llength [set loads [net_loads $root]]] > $max_fanout} {
  set master [[ord::get_db] findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells] - 1)}]]]
  set index 0
  foreach cluster [bisect $loads] {
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    set xs [lmap load $cluster {lindex $load 1}]
    set ys [lmap load $cluster {lindex $load 2}]
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) - [$master getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach load $cluster {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_names $name
    incr index
  }
  puts "scan enable tree: level $level, $index [$master getName] buffers"
  incr level
}

# Case analysis holds scan_en in both modes, so repair sees no edge on it and would leave a weak port
# buffer driving the top level across the die.
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
$port_buffer swapMaster [[ord::get_db] findMaster [lindex $tree_cells end]]
set_dont_touch [get_cells [concat [lmap name $tree_names {string cat $name _buffer}] [list [$port_buffer getName]]]]
set_dont_touch [get_nets [concat $tree_names [list [$root getName]]]]
puts "scan enable tree: [llength $tree_names] buffers on $level levels"
