# ----------------------------------------------------------------------
# clock_split.tcl  Second drivers for clock leaf nets near the slew limit
# ----------------------------------------------------------------------

# The sinks of each listed leaf net are cut into groups by halving at the
# median along the longer side of the group's box, until a group's box is at
# most 20 um wide and high together. A leaf cluster of the tree can be a long
# row: in run R05 a split by count alone left 20 sinks over 58 um on one new
# buffer, whose slew at TT rose to 82 ps. The group nearest the driver stays
# on it, and each other group gets a buffer of the driver's master, fed from
# the driver's input net.
#
# Where the new buffer stands decides what its input net, the level above the
# leaf, gains. Placed at its group's centre (mode centre), it adds a branch of
# wire from that net to the group: on R10 the 67 buffers of the frozen repair
# round hung up to 24 um of new branch each on nets that already spanned a
# quarter of the core, and the leaves of the register tree's branch
# clknet_2_0__leaf_core_clk_regs, which took four of them, arrived 10 to 14 ps
# later on the extraction of the final database than on the route's. Placed
# beside the driver (mode driver), it adds about its input pin alone, and its
# own output net carries the group's wire, which it drives as the leaf driver
# did.

proc clock_split_inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc clock_split_groups {sinks limit {halvings -1}} {
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit || [llength $sinks] < 4 || $halvings == 0} { return [list $sinks] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    concat [clock_split_groups [lrange $sinks 0 [expr {$half - 1}]] $limit [expr {$halvings - 1}]] \
        [clock_split_groups [lrange $sinks $half end] $limit [expr {$halvings - 1}]]
}
proc clock_split_group_centre {group} {
    list [expr {round([tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / double([llength $group]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]] / double([llength $group]))}]
}

# leaf_lines: lines of clock_leaf_scan.tcl's list (net driver master ...).
# mode: centre or driver. Returns {split_nets split_buffers}: one line for each
# net split, and the number of buffers added (named clock_split_N).
proc split_clock_leaves {leaf_lines mode {limit_um 20} {halvings -1} {first_index 0}} {
    if {$mode ni {centre driver}} { error "unknown clock split mode $mode" }
    set block [ord::get_db_block]
    set group_limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
    set split_nets {}
    set split_buffers $first_index
    foreach line $leaf_lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line net_name driver_name master_name
        set net [$block findNet $net_name]
        set driver [$block findInst $driver_name]
        if {$net eq "NULL" || $driver eq "NULL"} { error "clock net $net_name or its driver $driver_name not in the database" }
        set input [[$driver findITerm A] getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend sinks [list $iterm {*}[clock_split_inst_centre [$iterm getInst]]]
        }
        if {[llength $sinks] < 4} { error "clock net $net_name has [llength $sinks] sinks, too few to split" }
        set groups [clock_split_groups $sinks $group_limit $halvings]
        if {[llength $groups] < 2} { error "clock net $net_name has its sinks within $limit_um um already" }
        # The group nearest the driver keeps it
        lassign [clock_split_inst_centre $driver] dx dy
        set nearest 0
        set best -1
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [clock_split_group_centre [lindex $groups $index]] gx gy
            set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
            if {$best < 0 || $distance < $best} { set best $distance; set nearest $index }
        }
        set master [[ord::get_db] findMaster $master_name]
        lassign [$driver getLocation] driver_x driver_y
        set moved_sinks 0
        set new_buffers {}
        set beside 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            if {$index == $nearest} continue
            set group [lindex $groups $index]
            set name "clock_split_$split_buffers"
            incr split_buffers
            set buffer [odb::dbInst_create $block $master $name]
            if {$mode eq "centre"} {
                lassign [clock_split_group_centre $group] cx cy
                $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
            } else {
                # In the driver's row, one cell width further on for each
                # buffer; the legalization of the changed cells finds each its
                # nearest free sites
                incr beside
                $buffer setLocation [expr {$driver_x + $beside * [$master getWidth]}] $driver_y
            }
            $buffer setPlacementStatus PLACED
            set new_net [odb::dbNet_create $block "${name}_net"]
            $new_net setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $new_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $new_net
            }
            incr moved_sinks [llength $group]
            lappend new_buffers "$name [llength $group]"
        }
        lappend split_nets [format "%s: %d groups, %d of %d sinks to %s" $net_name [llength $groups] $moved_sinks \
            [llength $sinks] [join $new_buffers ", "]]
    }
    return [list $split_nets [expr {$split_buffers - $first_index}]]
}

# The nets above the leaf drivers of the core_clk registers whose clock arrives
# later than limit_ps at the slow corner, as lines for split_clock_leaves. Only
# nets that a buffer drives, to leaf drivers that are buffers, with four sinks
# or more, are named.
proc late_clock_branches {limit_ps} {
    set block [ord::get_db_block]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set branch_nets {}
    dict for {pin by_corner} [dict get $latencies core_clk] {
        if {[dict get $by_corner slow] * 1e12 <= $limit_ps} continue
        set leaf_net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$leaf_net eq "NULL"} continue
        set leaf_driver ""
        foreach iterm [$leaf_net getITerms] { if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] } }
        if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} continue
        set branch [[$leaf_driver findITerm A] getNet]
        if {$branch eq "NULL" || [dict exists $branch_nets [$branch getName]]} continue
        set branch_driver ""
        set sinks 0
        foreach iterm [$branch getITerms] {
            if {[$iterm isOutputSignal]} { set branch_driver [$iterm getInst] } else { incr sinks }
        }
        if {$branch_driver eq "" || ![string match BUF* [[$branch_driver getMaster] getName]] || $sinks < 4} continue
        dict set branch_nets [$branch getName] [list [$branch getName] [$branch_driver getName] [[$branch_driver getMaster] getName]]
    }
    return [dict values $branch_nets]
}
