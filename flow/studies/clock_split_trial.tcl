# ----------------------------------------------------------------------
# clock_split_trial.tcl  Clock latencies after the repair round's leaf split
# ----------------------------------------------------------------------
#
# Study, outside the flow. Loads the routed database and the route's extraction
# as the frozen repair round (flow/scripts/eco.tcl) does, splits the clock leaf
# nets that clock_leaf_scan.tcl listed with flow/scripts/clock_split.tcl in the
# mode given, gives the changed nets the placement estimate as the round does,
# and writes the latency of every core_clk register clock pin at SS (midway
# between early and late, the own target check's measure) to a table, with a
# summary of the insertion delay and the port register spread.
#
#   FLOW_BUILD=<folder with 5_3_route.odb, 5_3_route.spef, reports/5_4_clock_leaves.txt>
#   SPLIT_MODE=centre|driver  TRIAL_OUT=<table>  ECS_ROOT=<checkout>
#   openroad -exit flow/studies/clock_split_trial.tcl
#
# The new and changed nets carry the placement estimate here and the extraction
# only after their route, so the figures are a prediction.

source $::env(ECS_ROOT)/flow/scripts/setup.tcl
source $::env(ECS_ROOT)/flow/scripts/corners.tcl
source $::env(ECS_ROOT)/flow/scripts/clock_balance.tcl
source $::env(ECS_ROOT)/flow/scripts/clock_split.tcl
load_corner_stage $build/5_3_route.odb
set_flow_rc
set_clock_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set corners {slow fast}
foreach corner $corners { read_spef -corner $corner $build/5_3_route.spef }
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [net_pins $net]
}

proc latency_summary {label out_file} {
    set ports [port_registers]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set all {}
    set at_ports {}
    set channel [open $out_file w]
    puts $channel "pin\tport\tnet\tslow_ps"
    dict for {pin by_corner} [dict get $latencies core_clk] {
        set value [expr {[dict get $by_corner slow] * 1e12}]
        set port [dict exists $ports [get_full_name [$pin instance]]]
        lappend all $value
        if {$port} { lappend at_ports $value }
        puts $channel [format "%s\t%d\t%s\t%.2f" [get_full_name $pin] $port [get_full_name [get_nets -of_objects $pin]] $value]
    }
    close $channel
    set line [format "%-24s all %5d latest %6.1f mean %6.1f   ports %4d %6.1f to %6.1f spread %5.1f ps" $label \
        [llength $all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
        [llength $at_ports] [tcl::mathfunc::min {*}$at_ports] [tcl::mathfunc::max {*}$at_ports] \
        [expr {[tcl::mathfunc::max {*}$at_ports] - [tcl::mathfunc::min {*}$at_ports]}]]
    puts $line
    return $line
}

set summary [list [latency_summary "route extraction" $::env(TRIAL_OUT).route.tsv]]

global_route -start_incremental
set leaves [open $reports/5_4_clock_leaves.txt]
set leaf_lines [split [read $leaves] \n]
close $leaves
lassign [split_clock_leaves $leaf_lines $::env(SPLIT_MODE)] split_nets split_buffers
# As in the repair round: the estimate of the whole design, the extraction over
# it, then the estimate of each net whose pins changed
estimate_parasitics -placement
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
foreach corner $corners { read_spef -corner $corner $build/5_3_route.spef }
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
    est::estimate_parasitic_net [sta::find_net $name]
    incr count
}
lappend summary "split ($::env(SPLIT_MODE)): $split_buffers buffers, $count nets estimated"
# TRIAL_BRANCH_LIMIT: the repair round's choice of late branches at that limit
# (ps at SS); or TRIAL_BRANCHES: a list of clock nets above the leaves. Each is
# halved once, its far half on a second driver beside the first.
if {[info exists ::env(TRIAL_BRANCH_LIMIT)]} {
    set branch_lines [late_clock_branches $::env(TRIAL_BRANCH_LIMIT)]
    lappend summary "late branches over $::env(TRIAL_BRANCH_LIMIT) ps: [llength $branch_lines]"
    lassign [split_clock_leaves $branch_lines driver 20 1 $split_buffers] branch_nets branch_buffers
    lappend summary {*}$branch_nets
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
        est::estimate_parasitic_net [sta::find_net $name]
    }
} elseif {[info exists ::env(TRIAL_BRANCHES)]} {
    set branch_lines {}
    foreach net_name $::env(TRIAL_BRANCHES) {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "no net $net_name" }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        lappend branch_lines [list $net_name [$driver getName] [[$driver getMaster] getName]]
    }
    lassign [split_clock_leaves $branch_lines driver 20 1 $split_buffers] branch_nets branch_buffers
    lappend summary {*}$branch_nets
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
        est::estimate_parasitic_net [sta::find_net $name]
    }
}
# TRIAL_SWAP: optional list of cell and master pairs, swapped after the split
if {[info exists ::env(TRIAL_SWAP)]} {
    foreach {inst_name master_name} $::env(TRIAL_SWAP) {
        set inst [$block findInst $inst_name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} { error "no cell $inst_name or master $master_name" }
        $inst swapMaster $master
        lappend summary "swapped $inst_name to $master_name"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set start_nets [$net getName] changed }
        }
    }
}
# Legalized as in the round: unchanged cells locked
foreach inst [$block getInsts] {
    if {![string match clock_split_* [$inst getName]] && ![$inst isFixed]} { $inst setPlacementStatus LOCKED }
    if {[string match clock_split_* [$inst getName]]} { dpl::set_padding_inst $inst 1 1 }
}
detailed_placement
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
    est::estimate_parasitic_net [sta::find_net $name]
}
lappend summary [latency_summary "split, $::env(SPLIT_MODE)" $::env(TRIAL_OUT).split.tsv]
set channel [open $::env(TRIAL_OUT).txt w]
puts $channel [join $summary \n]
close $channel
