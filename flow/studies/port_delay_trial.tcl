# ----------------------------------------------------------------------
# port_delay_trial.tcl  Port register spread with the earliest ones delayed
# ----------------------------------------------------------------------
#
# Study, outside the flow. Loads a routed database with its extraction at SS
# and FF, finds the port registers of core_clk whose latency at SS (midway
# between early and late) lies more than WINDOW ps below the latest port
# register, and moves them, leaf net by leaf net, behind one buffer of each
# size that clock_balance.tcl offers, as the tree stage does on estimates. The
# new and changed nets get the placement estimate, the rest keep the
# extraction, so the figures are a prediction. Nothing is written back.
#
#   ODB=<database> SPEF=<extraction> WINDOW=<ps> FLOW_BUILD=<scratch folder>
#   ECS_ROOT=<checkout> openroad -exit flow/studies/port_delay_trial.tcl

source $::env(ECS_ROOT)/flow/scripts/setup.tcl
source $::env(ECS_ROOT)/flow/scripts/corners.tcl
source $::env(ECS_ROOT)/flow/scripts/clock_balance.tcl
load_corner_stage $::env(ODB)
set_flow_rc
set_clock_rc
set block [ord::get_db_block]
set corners {slow fast}
foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc
set window $::env(WINDOW)

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    lsort $pins
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [net_pins $net]
}
proc estimate_changed {} {
    global block start_nets
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
        est::estimate_parasitic_net [sta::find_net $name]
    }
}
proc port_latencies {} {
    set ports [port_registers]
    set found {}
    dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        if {![dict exists $ports [get_full_name [$pin instance]]]} continue
        dict set found [get_full_name $pin] [expr {[dict get $by_corner slow] * 1e12}]
    }
    return $found
}
proc spread_line {label latencies} {
    set values [dict values $latencies]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%-28s %4d port registers %6.1f to %6.1f ps, spread %5.1f ps" $label [llength $values] $low $high [expr {$high - $low}]
}

set before [port_latencies]
puts [spread_line "extraction" $before]
set latest [tcl::mathfunc::max {*}[dict values $before]]
set target [expr {$latest - $window / 2.0}]
set groups {}
dict for {pin latency} $before {
    if {$latency >= $latest - $window} continue
    dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
}
puts "early port registers: [llength [concat {*}[dict values $groups]]] on [dict size $groups] leaf nets"

global_route -start_incremental
set known {}
foreach inst [$block getInsts] { dict set known $inst 1 }
set buffers {}
set index 0
dict for {net pins} $groups {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets $net] -load_pins [get_pins $pins] \
        -buffer_name port_delay_trial_$index -net_name port_delay_trial_net_$index
    foreach inst [$block getInsts] {
        if {[dict exists $known $inst]} continue
        dict set buffers $net [list $inst $pins]
        dict set known $inst 1
    }
    incr index
}
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
estimate_changed
set best {}
foreach master {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
    dict for {net entry} $buffers { [lindex $entry 0] swapMaster [[ord::get_db] findMaster $master] }
    estimate_changed
    set now [port_latencies]
    puts [spread_line "all delayed by $master" $now]
    dict for {net entry} $buffers {
        set values [lmap pin [lindex $entry 1] { dict get $now $pin }]
        set miss [expr {abs([tcl::mathop::+ {*}$values] / [llength $values] - $target)}]
        if {![dict exists $best $net] || $miss < [lindex [dict get $best $net] 1]} { dict set best $net [list $master $miss] }
    }
}
dict for {net entry} $buffers { [lindex $entry 0] swapMaster [[ord::get_db] findMaster [lindex [dict get $best $net] 0]] }
estimate_changed
puts [spread_line "best size on each leaf" [port_latencies]]
