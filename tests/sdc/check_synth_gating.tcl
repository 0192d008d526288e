# usage: tclsh tests/sdc/check_synth_gating.tcl func.sdc synth_gating.sdc
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_synth_gating.tcl func.sdc synth_gating.sdc"
    exit 2
}
lassign $argv func_file gating_file

# allowed differences
# each names the file that alone may hold the constraint, its command, its target and at most its kind of check
set allowed {}
proc allow {side kind target {key *}} { lappend ::allowed [list $side $kind $target $key] }

proc allowed {side id} {
    lassign $id kind target key
    foreach entry $::allowed {
        lassign $entry allowed_side allowed_kind allowed_target allowed_key
        if {$side eq $allowed_side && $kind eq $allowed_kind && $target eq $allowed_target && ($allowed_key eq "*" || $key eq $allowed_key)} {
            return 1
        }
    }
    return 0
}

# synthesis keeps the logic under case analysis, so the test ports need a budget there
allow gating set_input_delay port:test_mode
allow gating set_input_delay port:scan_en

# exceptions would leave the core registers ungated, so asynchronous groups replace the crossing bounds
allow gating set_clock_groups "group clock:core_clk group clock:fabric_clk" asynchronous
allow func set_max_delay "from clock:fabric_clk to clock:core_clk"
allow func set_false_path "from clock:fabric_clk to clock:core_clk"
allow func set_max_delay "from clock:core_clk to clock:fabric_clk"
allow func set_false_path "from clock:core_clk to clock:fabric_clk"

# the reset ports are plain inputs in synthesis, for the same reason
allow func set_max_delay "from port:fabric_rst_n to clock:core_clk"
allow func set_max_delay "from port:core_rst_n"
allow func set_false_path "from port:core_rst_n"

# synthesis estimates the clock tree itself
allow func set_clock_latency clock:core_clk
allow func set_clock_latency clock:fabric_clk

# records
proc record {kind target key value} {
    global records order
    set id [list $kind $target $key]
    if {![dict exists $records $id] || [lindex [dict get $records $id] end] ne $value} {
        dict lappend records $id $value
    }
    if {![dict exists $order [list $kind $target]]} {
        dict set order [list $kind $target] [dict size $order]
    }
}

# words of a command
proc parse {kind words flags options} {
    set given {}
    set values {}
    set rest {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {![string match -* $word] || [string is double -strict $word]} {
            lappend rest $word
        } elseif {$word in $flags} {
            lappend given $word
        } elseif {$word in $options} {
            if {$i + 1 == [llength $words]} { error "$kind: $word has no value" }
            dict lappend values $word [lindex $words [incr i]]
        } else {
            error "$kind: option $word not understood"
        }
    }
    list $given $values $rest
}

proc single {kind values option {default ""}} {
    if {![dict exists $values $option]} { return $default }
    if {[llength [dict get $values $option]] > 1} { error "$kind: $option given twice" }
    lindex [dict get $values $option] 0
}

proc number {kind word} {
    if {![string is double -strict $word]} { error "$kind: '$word' is no number" }
    expr {double($word)}
}

# a pair of flags that means both when neither is given
proc either {given pair} {
    set picked {}
    foreach flag $pair {
        if {$flag in $given} { lappend picked [string range $flag 1 end] }
    }
    if {![llength $picked]} {
        foreach flag $pair { lappend picked [string range $flag 1 end] }
    }
    return $picked
}

proc qualifiers {given flags} {
    set picked {}
    foreach flag $flags {
        if {$flag in $given} { lappend picked [string range $flag 1 end] }
    }
    return $picked
}

proc objects {kind words} {
    set found {}
    foreach word $words {
        foreach object $word {
            if {[string match -* $object]} { error "$kind: '$object' is no object" }
            lappend found $object
        }
    }
    if {![llength $found]} { error "$kind: no object given" }
    return $found
}

proc clock_name {kind word} {
    if {[llength $word] != 1} { error "$kind: '$word' is not one clock" }
    if {[regexp {^clock:(.+)$} $word -> name]} { return $name }
    if {[regexp {^(port|pin|cell|net):} $word] || $word in {all_inputs all_outputs all_clocks design}} {
        error "$kind: '$word' is no clock"
    }
    return $word
}

proc path {kind values} {
    set words {}
    foreach option {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to} {
        if {![dict exists $values $option]} continue
        foreach objects [dict get $values $option] {
            lappend words [string range $option 1 end] {*}[objects $kind [list $objects]]
        }
    }
    if {![llength $words]} { error "$kind: no path given" }
    join $words
}

# object queries
namespace eval sdc {}

foreach {query tag} {get_ports port get_clocks clock get_pins pin get_cells cell get_nets net} {
    proc sdc::$query {args} [string map [list @tag@ $tag @query@ $query] {
        set found {}
        foreach pattern [concat {*}$args] {
            if {[string match -* $pattern]} { error "@query@: option $pattern not understood" }
            lappend found @tag@:$pattern
        }
        return $found
    }]
}

foreach {query token} {all_inputs all_inputs all_outputs all_outputs all_clocks all_clocks current_design design} {
    proc sdc::$query {args} [string map [list @token@ $token @query@ $query] {
        if {[llength $args]} { error "@query@: arguments $args not understood" }
        return @token@
    }]
}

# clocks
proc sdc::create_clock {args} {
    lassign [parse create_clock $args {-add} {-name -period -waveform}] given values rest
    set period [number create_clock [single create_clock $values -period]]
    set sources [objects create_clock $rest]
    set name [single create_clock $values -name]
    if {$name eq ""} {
        if {[llength $sources] != 1} { error "create_clock: no -name and not one source" }
        regsub {^[a-z]+:} [lindex $sources 0] {} name
    }
    set waveform {}
    foreach edge [single create_clock $values -waveform [list 0 [expr {$period / 2}]]] {
        lappend waveform [number create_clock $edge]
    }
    set value "period $period waveform {$waveform} source {$sources}"
    if {"-add" in $given} { append value " add" }
    record create_clock clock:$name "" $value
}

proc sdc::set_clock_uncertainty {args} {
    lassign [parse set_clock_uncertainty $args {-setup -hold} {}] given values rest
    set value [number set_clock_uncertainty [lindex $rest 0]]
    foreach target [objects set_clock_uncertainty [lrange $rest 1 end]] {
        foreach check [either $given {-setup -hold}] {
            record set_clock_uncertainty $target $check $value
        }
    }
}

proc sdc::set_clock_latency {args} {
    lassign [parse set_clock_latency $args {-source -early -late -rise -fall -min -max} {-clock}] given values rest
    set value [number set_clock_latency [lindex $rest 0]]
    set qualifiers [qualifiers $given {-source -early -late -rise -fall}]
    if {[dict exists $values -clock]} {
        lappend qualifiers clock [clock_name set_clock_latency [single set_clock_latency $values -clock]]
    }
    foreach target [objects set_clock_latency [lrange $rest 1 end]] {
        foreach limit [either $given {-min -max}] {
            record set_clock_latency $target [concat $limit $qualifiers] $value
        }
    }
}

proc sdc::set_propagated_clock {args} {
    lassign [parse set_propagated_clock $args {} {}] given values rest
    foreach target [objects set_propagated_clock $rest] {
        record set_propagated_clock $target "" ""
    }
}

proc sdc::set_clock_groups {args} {
    set flags {-asynchronous -logically_exclusive -physically_exclusive -allow_paths}
    lassign [parse set_clock_groups $args $flags {-name -group}] given values rest
    if {[llength $rest]} { error "set_clock_groups: '$rest' not understood" }
    if {![dict exists $values -group]} { error "set_clock_groups: no -group given" }
    set groups {}
    foreach group [dict get $values -group] {
        lappend groups group
        foreach clock [objects set_clock_groups [list $group]] {
            lappend groups clock:[clock_name set_clock_groups $clock]
        }
    }
    record set_clock_groups [join $groups] [qualifiers $given $flags] [single set_clock_groups $values -name]
}

# on-chip variation
proc sdc::set_timing_derate {args} {
    set flags {-early -late -cell_delay -net_delay -data -clock -rise -fall}
    lassign [parse set_timing_derate $args $flags {}] given values rest
    set value [number set_timing_derate [lindex $rest 0]]
    set targets design
    if {[llength $rest] > 1} { set targets [objects set_timing_derate [lrange $rest 1 end]] }
    set qualifiers [qualifiers $given {-data -clock -rise -fall}]
    foreach target $targets {
        foreach timing [either $given {-early -late}] {
            foreach delay [either $given {-cell_delay -net_delay}] {
                record set_timing_derate $target [concat $timing $delay $qualifiers] $value
            }
        }
    }
}

# port budgets
proc port_delay {kind words} {
    set flags {-clock_fall -level_sensitive -rise -fall -max -min -add_delay -network_latency_included -source_latency_included}
    lassign [parse $kind $words $flags {-clock -reference_pin}] given values rest
    set clock none
    if {[dict exists $values -clock]} { set clock [clock_name $kind [single $kind $values -clock]] }
    set qualifiers [concat clock $clock [qualifiers $given {-clock_fall -level_sensitive -rise -fall}]]
    set value [number $kind [lindex $rest 0]]
    if {[dict exists $values -reference_pin]} { append value " reference_pin [single $kind $values -reference_pin]" }
    foreach flag [qualifiers $given {-add_delay -network_latency_included -source_latency_included}] {
        append value " $flag"
    }
    foreach target [objects $kind [lrange $rest 1 end]] {
        foreach limit [either $given {-min -max}] {
            record $kind $target [concat $limit $qualifiers] $value
        }
    }
}

proc sdc::set_input_delay {args} { port_delay set_input_delay $args }
proc sdc::set_output_delay {args} { port_delay set_output_delay $args }

proc sdc::set_driving_cell {args} {
    set options {-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall -multiply_by}
    lassign [parse set_driving_cell $args {-rise -fall -min -max -dont_scale -no_design_rule} $options] given values rest
    set value {}
    foreach option $options {
        if {[dict exists $values $option]} {
            lappend value [string range $option 1 end] [single set_driving_cell $values $option]
        }
    }
    lappend value {*}[qualifiers $given {-dont_scale -no_design_rule}]
    foreach target [objects set_driving_cell $rest] {
        foreach limit [either $given {-min -max}] {
            record set_driving_cell $target [concat $limit [qualifiers $given {-rise -fall}]] [join $value]
        }
    }
}

proc sdc::set_load {args} {
    lassign [parse set_load $args {-min -max -rise -fall -pin_load -wire_load -subtract_pin_load} {}] given values rest
    set value [number set_load [lindex $rest 0]]
    set qualifiers [qualifiers $given {-rise -fall -pin_load -wire_load -subtract_pin_load}]
    foreach target [objects set_load [lrange $rest 1 end]] {
        foreach limit [either $given {-min -max}] {
            record set_load $target [concat $limit $qualifiers] $value
        }
    }
}

proc sdc::set_max_fanout {args} {
    lassign [parse set_max_fanout $args {} {}] given values rest
    set value [number set_max_fanout [lindex $rest 0]]
    foreach target [objects set_max_fanout [lrange $rest 1 end]] {
        record set_max_fanout $target "" $value
    }
}

proc sdc::set_case_analysis {args} {
    lassign [parse set_case_analysis $args {} {}] given values rest
    set value [lindex $rest 0]
    if {$value ni {0 1 zero one rise rising fall falling}} { error "set_case_analysis: value '$value' not understood" }
    foreach target [objects set_case_analysis [lrange $rest 1 end]] {
        record set_case_analysis $target "" $value
    }
}

# exceptions
set path_options {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}

proc path_delay {kind words} {
    lassign [parse $kind $words {-ignore_clock_latency -reset_path -rise -fall} [concat $::path_options -comment]] given values rest
    if {[llength $rest] != 1} { error "$kind: '$rest' not understood" }
    set value [number $kind [lindex $rest 0]]
    foreach flag [qualifiers $given {-ignore_clock_latency -reset_path}] { append value " $flag" }
    record $kind [path $kind $values] [qualifiers $given {-rise -fall}] $value
}

proc sdc::set_max_delay {args} { path_delay set_max_delay $args }
proc sdc::set_min_delay {args} { path_delay set_min_delay $args }

proc sdc::set_false_path {args} {
    lassign [parse set_false_path $args {-setup -hold -rise -fall -reset_path} [concat $::path_options -comment]] given values rest
    if {[llength $rest]} { error "set_false_path: '$rest' not understood" }
    set target [path set_false_path $values]
    foreach check [either $given {-setup -hold}] {
        record set_false_path $target [concat $check [qualifiers $given {-rise -fall -reset_path}]] ""
    }
}

# sign-off clock arrival
# both files source it for at_mean_arrival, which reads the layout. a stand-in returns what it would give:
# the bare clock before the tree is built, and a reference pin named after the clock once it is.
set library /opt/signoff/sdc.tcl

proc library_source {interpreter args} {
    if {$args ne [list $::library]} { error "source $args not understood" }
    record source $::library "" ""
    interp alias $interpreter at_mean_arrival {} mean_arrival
}

proc mean_arrival {clock} {
    if {!$::tree_built} { return [list -clock $clock] }
    list -clock $clock -reference_pin "mean_arrival($clock)"
}

# a bare bus subscript such as scan_in[15] runs [15] as a command. the timers return such a word as written,
# so this does the same; any other unknown command fails
proc unknown_command {args} {
    set word [lindex $args 0]
    if {[llength $args] == 1 && ([string is integer -strict $word] || $word eq "*" || [regexp {^[0-9]+:[0-9]+$} $word])} {
        return "\[$word\]"
    }
    error "command not understood: $args"
}

# reading a file
proc read_constraints {file built} {
    global records order
    set records {}
    set order {}
    set ::tree_built $built
    if {![file readable $file]} {
        puts "cannot read $file"
        exit 1
    }
    set interpreter [interp create -safe]
    foreach command [info commands sdc::*] {
        interp alias $interpreter [namespace tail $command] {} $command
    }
    interp alias $interpreter source {} library_source $interpreter
    interp alias $interpreter unknown {} unknown_command
    if {$built} { $interpreter eval {set ::clock_tree_built 1} }
    if {[catch {interp invokehidden $interpreter source $file} message options]} {
        set line ?
        regexp {line (\d+)\)[^(]*$} [dict get $options -errorinfo] -> line
        puts "[file tail $file] line $line: $message"
        exit 1
    }
    interp delete $interpreter
    list $records $order
}

# comparison
set func_name [file tail $func_file]
set gating_name [file tail $gating_file]
set problems {}
set reported {}
set compared 0

proc problem {text {id {}}} {
    if {$text ni $::problems} { lappend ::problems $text }
    if {$id ne ""} { lappend ::reported $id }
}

proc show {values} {
    join [lmap value $values { expr {$value eq "" ? "set" : $value} }] ", then "
}

proc describe {id} {
    lassign $id kind target key
    string trim "$kind $target $key"
}

proc is_object {target} {
    expr {[regexp {^(port|clock|pin|cell|net):[^ ]+$} $target] || $target in {all_inputs all_outputs all_clocks design}}
}

# a later constraint on the same kind overrides an earlier one that a pattern or a query shares with it
proc overlap {first second} {
    if {$first in {all_inputs all_outputs all_clocks design} || $second in {all_inputs all_outputs all_clocks design}} {
        return 1
    }
    set escape {[ \\[ ] \\]}
    expr {[string match [string map $escape $first] $second] || [string match [string map $escape $second] $first]}
}

foreach built {0 1} {
    lassign [read_constraints $func_file $built] func_records func_order
    lassign [read_constraints $gating_file $built] gating_records gating_order
    if {!$built} { set compared [dict size $func_records] }

    # values
    # once the tree is built the port budgets gain a reference pin, so a budget that already differs is named once
    foreach id [lsort -unique [concat [dict keys $func_records] [dict keys $gating_records]]] {
        lassign $id kind target
        if {$id in $reported} continue
        set in_func [dict exists $func_records $id]
        set in_gating [dict exists $gating_records $id]
        if {$in_func && $in_gating} {
            set func_values [dict get $func_records $id]
            set gating_values [dict get $gating_records $id]
            if {$func_values ne $gating_values} {
                problem "[describe $id]: $func_name [show $func_values], $gating_name [show $gating_values]" $id
            }
        } elseif {$in_func && ![allowed func $id]} {
            problem "[describe $id]: $func_name [show [dict get $func_records $id]], $gating_name unset" $id
        } elseif {$in_gating && ![allowed gating $id]} {
            problem "[describe $id]: $func_name unset, $gating_name [show [dict get $gating_records $id]]" $id
        }
    }

    # order of overlapping targets
    foreach first [dict keys $func_order] {
        lassign $first kind first_target
        if {![dict exists $gating_order $first] || ![is_object $first_target]} continue
        foreach second [dict keys $func_order] {
            lassign $second other second_target
            if {$other ne $kind || $second_target eq $first_target || ![dict exists $gating_order $second]} continue
            if {![is_object $second_target] || ![overlap $first_target $second_target]} continue
            set func_before [expr {[dict get $func_order $first] < [dict get $func_order $second]}]
            set gating_before [expr {[dict get $gating_order $first] < [dict get $gating_order $second]}]
            if {$func_before && !$gating_before} {
                problem "$kind order: $func_name sets $first_target before $second_target, $gating_name after"
            }
        }
    }
}

if {[llength $problems]} {
    foreach text $problems { puts $text }
    puts "$gating_name differs from $func_name in [llength $problems] place(s)"
    exit 1
}
puts "$gating_name matches $func_name: $compared constraints compared, [llength $allowed] differences allowed"
