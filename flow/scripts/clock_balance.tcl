# ----------------------------------------------------------------------
# clock_balance.tcl  Port register clock skew repair
# ----------------------------------------------------------------------

# Registers that start a path to an output or end a path from an input. The
# resets are asynchronous and scan_en is held by case analysis, so neither counts.
proc port_registers {} {
    set exempt {core_clk ring_clk core_rst_n ring_rst_n scan_en}
    set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $exempt} continue; set port }]
    set registers {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne ""} { dict set registers [get_full_name $inst] 1 }
    }
    return $registers
}

# Latency of each port register's clock pin at one corner, midway between early
# and late, in ps
proc port_register_latency {registers} {
    set found {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {![dict exists $registers [get_full_name [$pin instance]]]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early]} continue
        dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
    return $found
}

# Port registers clocked more than the window ahead of the latest one are moved,
# leaf net by leaf net, behind one buffer of the size that brings them nearest
# the middle of the window.
proc delay_early_port_registers {masters window label} {
    set registers [port_registers]
    set before [port_register_latency $registers]
    set latest [tcl::mathfunc::max {*}[dict values $before]]
    set target [expr {$latest - $window / 2.0}]

    # Early clock pins grouped by their leaf net
    set groups {}
    dict for {pin latency} $before {
        if {$latency >= $latest - $window} continue
        dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set known {}
    foreach inst [$block getInsts] { dict set known $inst 1 }
    set buffers {}
    set index 0
    dict for {net pins} $groups {
        insert_buffer -buffer_cell [lindex $masters 0] -net [get_nets $net] -load_pins [get_pins $pins] \
            -buffer_name clock_skew_${label}_buffer_$index -net_name clock_skew_${label}_net_$index
        set inserted {}
        foreach inst [$block getInsts] {
            if {[dict exists $known $inst]} continue
            lappend inserted $inst
            dict set known $inst 1
        }
        if {[llength $inserted] != 1} { error "[llength $inserted] buffers inserted on $net, not one" }
        dict set buffers $net [list [lindex $inserted 0] $pins]
        incr index
    }

    # Every size is tried on all groups at once
    set best {}
    foreach master $masters {
        dict for {net entry} $buffers { [lindex $entry 0] swapMaster [$db findMaster $master] }
        estimate_parasitics -placement
        set now [port_register_latency $registers]
        dict for {net entry} $buffers {
            set values [lmap pin [lindex $entry 1] { dict get $now $pin }]
            set miss [expr {abs([tcl::mathop::+ {*}$values] / [llength $values] - $target)}]
            if {![dict exists $best $net] || $miss < [lindex [dict get $best $net] 1]} { dict set best $net [list $master $miss] }
        }
    }
    dict for {net entry} $buffers {
        [lindex $entry 0] swapMaster [$db findMaster [lindex [dict get $best $net] 0]]
    }
    estimate_parasitics -placement
    return [list $latest [dict size $groups] [llength [concat {*}[dict values $groups]]]]
}
