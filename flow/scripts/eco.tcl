# ----------------------------------------------------------------------
# eco.tcl  Incremental repair round on the routed database
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_split.tcl
load_corner_stage $build/5_3_route.odb
set_flow_rc
set_clock_rc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set corners {slow fast}
set summary {}
set eco_start [clock seconds]

# Parasitics come from the extraction of the route timing stage. Extracting here
# would drop the router's patches from the database written below.
foreach corner $corners { read_spef -corner $corner $build/5_3_route.spef }
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc
set_false_path -hold -from [get_ports scan_en]

proc hold_line {label} {
    global corners summary
    unset_case_analysis [get_ports scan_en]
    foreach corner $corners {
        lappend summary [format "%-26s %-5s hold WNS %7.1f TNS %9.1f ps" $label $corner \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    set_case_analysis 0 [get_ports scan_en]
}

foreach corner $corners { lappend summary [timing_line "routed, func" $corner] }
hold_line "routed, scan free"

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------

# Master, place and status of every cell, and the pins of every net
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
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
# Nets that are new or whose pins changed get the placement estimate in place of
# the extraction, which no longer describes them
proc estimate_changed_nets {} {
    global block start_nets
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
        est::estimate_parasitic_net [sta::find_net $name]
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The router keeps what the incremental global route records between its start
# and end, so every change below is made inside it.
global_route -start_incremental

# Clock leaf nets near the slew limit: each net that clock_leaf_scan.tcl lists
# (sink slew above 55 ps at TT) gets second drivers for groups of its sinks, each
# beside the first, by flow/scripts/clock_split.tcl. The repairs below then see
# the new arrivals.
set leaf_file $reports/5_4_clock_leaves.txt
if {![file exists $leaf_file]} { error "$leaf_file is missing: run clock_leaf_scan.tcl first" }
set leaves [open $leaf_file]
set leaf_lines [split [read $leaves] \n]
close $leaves
lassign [split_clock_leaves $leaf_lines driver] split_nets split_buffers
# The repairs need the estimator set up for the nets that they make or change;
# without it they read such a net with no wire at all (EST-0027), and in trial
# T01 a hold buffer's 105 um net went unseen. The placement estimate of the whole
# design sets it up, and the extraction is read again over it, after the edits
# (read before them, it leaves the estimator in a state that it refuses,
# EST-0104). The extraction still names the pins that the split moved, which only
# the split nets hold, so those warnings are silenced; the nets whose pins changed
# then get the placement estimate.
proc parasitics_after_edits {} {
    global corners build
    estimate_parasitics -placement
    suppress_message STA 1648
    suppress_message STA 1650
    suppress_message STA 1651
    foreach corner $corners { read_spef -corner $corner $build/5_3_route.spef }
    unsuppress_message STA 1648
    unsuppress_message STA 1650
    unsuppress_message STA 1651
    estimate_changed_nets
}
lappend summary "nets estimated after the split: [parasitics_after_edits]"
foreach corner $corners { lappend summary [timing_line "clock leaves split" $corner] }

# Late clock branches. A register whose clock arrives later than the branch
# limit at SS on this extraction, with the split's nets estimated, names the net
# above its leaf driver; each such net that a buffer drives to four sinks or
# more is halved once along the longer side of its sinks' box, and the far half
# gets a second driver of the same master beside the first. On R10 the latest
# flops, 224 of them over 300 ps, were all on leaves of
# clknet_2_0__leaf_core_clk_regs, one net of 17 leaf drivers and four split
# buffers over 50 by 130 um; halving it gave a predicted latest flop of 293.0
# ps and a port register spread of 34.3 ps (study flow/studies/
# clock_split_trial.tcl, on R10's route). The limit is 10 ps under the
# specification's 300 ps, for the gap between the placement estimate of the
# changed nets and their extraction after the route; that estimate read 7.6 ps
# later than the extraction at R10's latest flop.
set branch_limit 290.0
lassign [split_clock_leaves [late_clock_branches $branch_limit] driver 20 1 $split_buffers] branch_lines branch_buffers
incr split_buffers $branch_buffers
lappend summary "late branches over $branch_limit ps at SS, halved: [llength $branch_lines]"
lappend summary {*}[lmap line $branch_lines {string cat "  " $line}]
# The same estimate and extraction again: the repairs refuse nets that an edit
# left without parasitics (EST-0104), which the estimate of the changed nets
# alone does not clear
lappend summary "nets estimated after the branch split: [parasitics_after_edits]"
foreach corner $corners { lappend summary [timing_line "late branches split" $corner] }

repair_design -slew_margin 10 -cap_margin 10
foreach corner $corners { lappend summary [timing_line "design repair" $corner] }

repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
foreach corner $corners { lappend summary [timing_line "setup repair" $corner] }

# Hold with scan_en free, as at the tree and global route stages, with the kit's
# hold buffers freed for this step only
unset_case_analysis [get_ports scan_en]
set ::ecs_scan_free 1
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
# The first round on R02 left +8.4 ps on the route's extraction with estimated new
# wires and -4.7 ps once rerouted and extracted again (run R03); trial T01 left
# +15.1 ps before and +0.8 ps after its reroute at a margin of 15. The margin is 20.
repair_timing -hold -hold_margin 20 -max_buffer_percent 2
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set_case_analysis 0 [get_ports scan_en]
set ::ecs_scan_free 0
hold_line "hold repair, scan free"

# Hold repair can hang a far load on a small hold buffer: in trial T01 hold17559
# drove a scan input beside it and a functional gate 105 um away (473.6 ps of slew
# at SS, 24.9 fF against 23.04). Slew, capacitance and fanout are repaired again on
# the nets that the hold repair made, and hold is read again after it.
lappend summary "nets estimated after the hold repair: [estimate_changed_nets]"
repair_design -slew_margin 10 -cap_margin 10
foreach corner $corners { lappend summary [timing_line "design repair after hold" $corner] }
hold_line "design repair after hold, scan free"

# ----------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------

# Cells that kept their master and place are locked, so only added and resized
# cells move. Threshold twins share a footprint and stay where they are.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        dict set changed $name 1
        continue
    }
    lassign [dict get $start_cells $name] master location status
    set now [$inst getMaster]
    if {[$now getName] ne $master} {
        incr resized
        if {[$now getWidth] != [[[ord::get_db] findMaster $master] getWidth]} { dict set changed $name 1; continue }
    }
    if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
}
# A new cell that abuts a routed one can leave the neighbour's pin with no access
# point (DRT-1231 in the router's third iteration, 65 minutes in), so each new or
# resized cell keeps a site clear on both sides.
foreach name [dict keys $changed] { dpl::set_padding_inst [$block findInst $name] 1 1 }
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && ![dict exists $changed $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    }
}
check_placement

# Cells whose place or master changed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[$inst getLocation] ne [lindex [dict get $start_cells $name] 1]} { incr moved }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]

# ----------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------

# A net is rerouted when its pins changed or one of its cells moved or changed
# footprint. Its wire is destroyed, so that both routers take it up afresh.
set reroute {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [[$iterm getInst] getName]]} { set touched 1; break }
        }
    }
    if {!$touched} continue
    lappend reroute $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# A pin can lose its access points in the detailed route (DRT-1231), on a net that
# the round did not touch, and the router then stops the whole session (R03 at 65
# minutes, R05 at 4 minutes). The make recipe then runs the round again, up to three
# times, with the pins it has met listed in ECO_REROUTE_PINS: the nets of each such
# pin's cell and of the cells within 2 um of it are taken up afresh here, before
# the incremental global route ends, so that both routers route them.
proc reroute_around_pin {pin_name} {
    global block reroute
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin_name]]] }
    if {$inst eq "NULL"} { error "no cell for the pin $pin_name without access point" }
    set box [$inst getBBox]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set count 0
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} continue
        if {[$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            lappend reroute $net
            incr count
        }
    }
    return $count
}

set route_attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
if {[info exists ::env(ECO_REROUTE_PINS)] && [file exists $::env(ECO_REROUTE_PINS)]} {
    set pins_file [open $::env(ECO_REROUTE_PINS)]
    foreach pin_name [split [string trim [read $pins_file]] \n] {
        if {$pin_name eq ""} continue
        puts "reroute around $pin_name: [reroute_around_pin $pin_name] nets"
    }
    close $pins_file
}
set reroute [lsort -unique $reroute]
global_route -end_incremental -allow_congestion

set route_start [clock seconds]
detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
set route_time [expr {[clock seconds] - $route_start}]
set violations 0
if {[file exists $reports/5_4_eco_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $reports/5_4_eco_drc.rpt]]]]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Peak memory of this session, from the kernel
set peak "unknown"
if {![catch {open /proc/self/status} status]} {
    regexp -line {^VmHWM:\s+(\d+)\s+kB} [read $status] -> peak
    close $status
    set peak [format "%.1f GB" [expr {$peak / 1048576.0}]]
}

set report [open $reports/5_4_eco.txt w]
puts $report [join $summary \n]
puts $report ""
puts $report [format "%-34s %d" "cells at the start" [dict size $start_cells]]
puts $report [format "%-34s %d" "cells added" $added]
puts $report [format "%-34s %d" "cells removed" $removed]
puts $report [format "%-34s %d" "cells resized or swapped" $resized]
puts $report [format "%-34s %d" "cells moved" $moved]
puts $report [format "%-34s %d" "nets rerouted" [llength $reroute]]
puts $report [format "%-34s %d, %d buffers added with the late branches" "clock leaf nets split" [llength $split_nets] $split_buffers]
foreach line $split_nets { puts $report "  $line" }
puts $report [format "%-34s %d s" "detailed route" $route_time]
puts $report [format "%-34s %d" "detailed route attempts" $route_attempt]
puts $report [format "%-34s %d" "router violations left" $violations]
puts $report [format "%-34s %d s" "whole stage" [expr {[clock seconds] - $eco_start}]]
puts $report [format "%-34s %s" "peak memory" $peak]
close $report

save_stage $build/5_4_eco.odb
