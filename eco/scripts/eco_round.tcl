# ----------------------------------------------------------------------
# eco_round.tcl  Repair round on the ECO's routed database
# ----------------------------------------------------------------------

# The mapping repairs on placement estimates for the nets that it touches, and the
# route then reads otherwise: on run E06 the mapping left +14.1 ps of setup at SS
# and no slew miss on estimates, and sign-off of its route read -132.4 ps on the
# S2 decision of port 1 and 181 slew misses on mapped gates. This round repairs on
# the route's own extraction, as the frozen design's round does (flow/scripts/
# eco.tcl, without its clock leaf split), and routes the nets that it changes.

source $::env(ECS_ROOT)/flow/scripts/setup.tcl
source $::env(ECS_ROOT)/flow/scripts/corners.tcl
source $::env(ECS_ROOT)/eco/scripts/eco_place.tcl

# The same script makes the touch-up rounds that follow (ECO_ROUND_MODE touch).
# The round's own slew steps judge the nets that it changes on placement
# estimates, and their route reads otherwise: the round of run E15 read no pin
# over before its route, and sign-off run S8 of its database read 2 pins over
# 320 ps at SS (401.0 ps behind the hold buffer hold6274, which drives
# u_port1.u_rsp_checker.s0_hdr[72]/D) and 7 at FF (the SE pins of port 1's
# s0_hdr flops on net4177, 76 loads behind a BUFx24, rerouted by the round
# because one of its flops was resized). A touch-up round reads the extraction
# of the routed database that the round wrote, repairs each net with a pin over
# a limit 5% below the Liberty's by drive alone, and routes the nets that it
# changes; it writes its input again unchanged when no pin is over. Modes,
# databases and report names come from the make recipe (eco/layout.mk).
proc round_setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set round_mode   [round_setting ECO_ROUND_MODE round]
set round_in     [round_setting ECO_ROUND_IN 6_1_eco_route]
set round_out    [round_setting ECO_ROUND_OUT 6_2_eco_round]
set round_name   [round_setting ECO_ROUND_NAME 6_eco_round]
set round_drc_in [round_setting ECO_ROUND_DRC_IN 6_eco_route_drc.rpt]
set round_views  [round_setting ECO_ROUND_VIEWS 0]
if {$round_mode ni {round touch}} { error "unknown round mode $round_mode" }
# The touch-up limit, 5% below the Liberty's 320 ps (SDC units are ps)
set touch_limit 304
# The round's output, written by the route's session or, in a touch-up round
# with nothing to repair, by the first
proc write_round_output {} {
    global build round_out round_views
    save_stage $build/$round_out.odb
    if {$round_views} {
        write_def $build/$round_out.def
        write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$round_out.v
    }
}
# After a stop on a pin without access point (DRT-1231), the make recipe runs the
# round again with the pins met so far (see Reroute below). The first attempt
# makes the repairs and saves its database after the global route, with its
# figures; a later attempt starts from there, so that the repairs are made once.
set route_attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set repaired_odb $build/${round_out}_groute.odb
set state_file $reports/${round_name}_state.tcl
set round_start [clock seconds]
if {$route_attempt == 1} {
file delete -force $repaired_odb $state_file
load_corner_stage $build/$round_in.odb
set_flow_rc
set_clock_rc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set corners {slow fast}
set summary {}

# The route's extraction comes from a session of its own (flow/scripts/
# route_timing.tcl), as in the frozen round: an extraction in this session drops
# the router's patches, and the first attempt of this round, which extracted here,
# met 1,525,614 violations 30% into the router's first iteration at 42.7 GB.
if {$round_mode eq "round"} { remove_fillers }
set spef_file $build/$round_in.spef
if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $build/$round_in.odb]} {
    error "no extraction of the route newer than its database: $spef_file"
}
foreach corner $corners { read_spef -corner $corner $spef_file }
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
proc electrical_count {} {
    report_check_types -max_slew -max_capacitance -violators > $::reports/${::round_name}_electrical.txt
    set channel [open $::reports/${::round_name}_electrical.txt]
    set count [regexp -all -line {VIOLATED} [read $channel]]
    close $channel
    return $count
}
proc electrical_line {label} {
    global summary
    lappend summary [format "%-26s slew and capacitance pins over: %d" $label [electrical_count]]
    puts [lindex $summary end]
}

foreach corner $corners { lappend summary [timing_line "routed, func" $corner] }
hold_line "routed, scan free"
electrical_line "routed"

# A touch-up round judges its input against the lower limit, which stays set for
# its repairs, and writes the input again when no pin is over it
if {$round_mode eq "touch"} {
    set_max_transition $touch_limit [current_design]
    electrical_line "routed, limit $touch_limit ps"
    if {[electrical_count] == 0} {
        lappend summary "no pin over $touch_limit ps: the routed database is written again unchanged"
        file copy -force $reports/$round_drc_in $reports/${round_name}_drc.rpt
        set report [open $reports/$round_name.txt w]
        puts $report [join $summary \n]
        close $report
        write_round_output
        exit 0
    }
    remove_fillers
}

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------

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

# Every change is made inside the incremental global route. The placement
# estimate sets the estimator up for the nets that the repairs make, and the
# extraction is read again over it, as in the frozen round.
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner $spef_file }

# The resizer estimates from placement every net that a resize or a buffer
# touches, and E07's round judged its repairs so: it read +11.2 ps of setup at SS
# after resizing 53 cells, and sign-off of its route read -59.0 ps, while the same
# cells and nets timed on sign-off's extraction in OpenROAD read -59.0 ps too.
# E07's final netlist timed on the route's extraction, with only the 251 nets whose
# pins changed estimated as the round estimated them, read -48.6 ps; the other 10
# ps came with the reroute. After each repair the extraction is read again, which
# gives a resized cell's nets, whose pins stay the same, their extracted parasitics
# back; only nets whose pins changed keep a placement estimate. The setup repair
# runs again from those figures, at most four times, until the slow corner meets
# the 10 ps margin; each pass after the first asks the resizer for the margin plus
# the largest gap so far between its own figure and the extraction's. In a trial
# of this round on E06's route, the second pass, at 69.8 ps, left +47.8 ps.
# Each reading also writes the worst setup paths at SS to a report of its own
set reading 0
proc extraction_again {label} {
    global corners summary spef_file reading
    foreach corner $corners { read_spef -corner $corner $spef_file }
    set estimated [estimate_changed_nets]
    lappend summary "$label: extraction read again, $estimated nets with changed pins estimated"
    foreach corner $corners { lappend summary [timing_line "$label, extracted" $corner] }
    puts [join [lrange $summary end-2 end] \n]
    incr reading
    report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
        -fields {input_pin fanout cap slew} > $::reports/${::round_name}_setup_$reading.txt
}
set setup_margin 10
set resizer_margin $setup_margin
proc setup_passes {label passes} {
    global summary setup_margin resizer_margin
    for {set pass 1} {$pass <= $passes} {incr pass} {
        if {[worst_slack -max -scene slow] >= $setup_margin} return
        repair_timing -setup -repair_tns 100 -setup_margin $resizer_margin -skip_buffer_removal
        set resizer_wns [worst_slack -max -scene slow]
        lappend summary [format "%s (resizer margin %.1f ps)" [timing_line "$label $pass, resizer" slow] $resizer_margin]
        extraction_again "$label $pass"
        set extracted_wns [worst_slack -max -scene slow]
        set resizer_margin [expr {min(80.0, max($resizer_margin, $setup_margin + $resizer_wns - $extracted_wns))}]
    }
}

# The design repair is judged on the extraction read again too: in run E11 two
# passes at a margin of 10% left 11 slew pins over on those figures (worst 491 ps
# at SS on eco_cell_201/B), which the resizer's own estimates had taken as
# repaired. Each further pass raises the margin by 10 points, as long as the pass
# before it took the count of pins over down. A pass that leaves the count as it
# was ends the passes, and the slew steps by drive below take the pins that are
# left: in run E29 the passes at 20% and 30% left the same 63 pins over and
# changed the pins of 433 more nets between them, whose buffers took hold at FF
# from +11.2 to -6.6 ps and so brought hold buffers of their own (599 nets with
# changed pins at the end of the round, of the 8,873 rerouted nets that sign-off
# run S18 counted against a goal of at most 8,498).
proc design_passes {label passes} {
    global summary
    set margin 10
    set before [electrical_count]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        repair_design -slew_margin $margin -cap_margin $margin
        extraction_again "$label $pass"
        electrical_line "$label $pass"
        set after [electrical_count]
        if {$after == 0} return
        if {$after >= $before} {
            lappend summary "$label $pass: $after pins over, as many as before it: no further pass"
            return
        }
        set before $after
        incr margin 10
    }
}

if {$round_mode eq "round"} {
design_passes "design repair" 3
setup_passes "setup repair" 4

# Hold with scan_en free and the kit's hold buffers freed for this step only, at
# the frozen round's margin of 20 ps
unset_case_analysis [get_ports scan_en]
set ::ecs_scan_free 1
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 20 -max_buffer_percent 2
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set_case_analysis 0 [get_ports scan_en]
set ::ecs_scan_free 0
extraction_again "hold repair"
hold_line "hold repair, scan free"

# The hold repair judges the setup slack that its buffers leave on its own
# estimates too: in a trial of this round on E06's route, its 45 buffers took the
# extracted setup from +47.8 to -42.0 ps. The setup repair then runs again.
design_passes "design repair after hold" 3
setup_passes "setup repair after hold" 3
if {[electrical_count] > 0} { design_passes "design repair after setup" 2 }
}

# The design repair does not see every pin that the extraction puts over its slew
# limit: in the round of 91ffc55 on the route of the release run, the same 7 pins
# (worst eco_cell_201/B at 491 ps) stayed over after seven passes at margins of
# 10% to 30%, at the same slews each time, so the resizer's own view of their
# nets never had them over. Five of the seven are driven by scan flops (SDFHx1,
# s0_hdr of the response checkers) and the others by XNOR2x2, which has no
# stronger twin. Each net that still has a pin over on the extraction gets its
# driver swapped to the next drive strength of the same cell and threshold, or,
# for a flop or a cell with no stronger twin, a BUFx4 beside the driver that
# takes over all its loads; at most three steps, each judged on the extraction
# read again. The nets are taken up afresh at the reroute. A net driven by a port
# is left and listed. A combinational driver with no stronger twin and 16 loads or
# more, such as the BUFx24 of net4177 in S8 with 76 scan-enable pins, would only
# be made weaker by one BUFx4 for all its loads: a BUFx12 placed at the centre of
# the farther half of its loads takes that half over instead.
set slew_nets {}
proc stronger_master {master} {
    if {[$master isSequential]} { return "" }
    if {![regexp {^([A-Za-z0-9]+)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base drive suffix]} { return "" }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp "^${base}x(\[0-9\]+)${suffix}\$" [$other getName] -> other_drive]} continue
            if {$other_drive <= $drive} continue
            if {$best eq "" || $other_drive < $best_drive} {
                set best $other
                set best_drive $other_drive
            }
        }
    }
    return $best
}
proc slew_pins_over {} {
    electrical_count
    set channel [open $::reports/${::round_name}_electrical.txt]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    close $channel
    return [lsort -unique $pins]
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $units)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $units)}]
}
proc split_far_loads {driver net loads} {
    global slew_nets
    lassign [inst_centre $driver] driver_x driver_y
    set ranked {}
    foreach iterm $loads {
        lassign [inst_centre [$iterm getInst]] x y
        set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $name]
    }
    set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {([llength $ranked] + 1) / 2 - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    set far_names {}
    foreach item $far {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
        dict set far_names [lindex $item 3] 1
    }
    set sta_net [sta::find_net [$net getName]]
    set far_pins {}
    foreach pin [get_pins -of_objects $sta_net] {
        if {[dict exists $far_names [string map {\\ {}} [get_full_name $pin]]]} { lappend far_pins $pin }
    }
    if {[llength $far_pins] != [llength $far]} {
        error "split of [$net getName]: [llength $far_pins] of [llength $far] far loads found by name"
    }
    incr ::slew_buffer_count
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $sta_net -load_pins $far_pins \
        -location [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]] \
        -buffer_name eco_slew_buf_$::slew_buffer_count -net_name eco_slew_net_$::slew_buffer_count
    dict set slew_nets eco_slew_net_$::slew_buffer_count 1
}
proc slew_by_drive {label steps} {
    global block summary slew_nets
    for {set step 1} {$step <= $steps} {incr step} {
        set pins [slew_pins_over]
        if {![llength $pins]} return
        set swapped 0
        set buffered 0
        set split 0
        set left {}
        # Each pin's driver is found before any change, since a split or a buffer
        # puts later pins of the same net behind a new cell
        set drivers {}
        foreach pin_name $pins {
            # The report writes bus brackets without the database's escapes
            set inst_name [string map {\\ {}} [file dirname $pin_name]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin_name]]}]
            if {$iterm eq "NULL"} { error "$label: no pin $pin_name in the database" }
            set net [$iterm getNet]
            set driver ""
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
            if {$driver eq ""} { lappend left "$pin_name (port driven)"; continue }
            if {![dict exists $drivers [$driver getName]]} { dict set drivers [$driver getName] [list $driver $net] }
        }
        dict for {driver_name driven} $drivers {
            lassign $driven driver net
            dict set slew_nets [$net getName] 1
            set master [stronger_master [$driver getMaster]]
            if {$master ne ""} {
                $driver swapMaster $master
                incr swapped
                continue
            }
            set loads {}
            foreach other [$net getITerms] { if {[$other isInputSignal]} { lappend loads $other } }
            if {![[$driver getMaster] isSequential] && [llength $loads] >= 16} {
                split_far_loads $driver $net $loads
                incr split
                continue
            }
            # A buffer beside the driver, which takes every load of the net
            set box [$driver getBBox]
            set units [$block getDbUnitsPerMicron]
            set location [list [expr {double([$box xMax]) / $units}] [expr {double([$box yMin]) / $units}]]
            incr ::slew_buffer_count
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [sta::find_net [$net getName]] \
                -location $location -buffer_name eco_slew_buf_$::slew_buffer_count -net_name eco_slew_net_$::slew_buffer_count
            dict set slew_nets eco_slew_net_$::slew_buffer_count 1
            incr buffered
        }
        lappend summary "$label $step: [llength $pins] pins over, $swapped drivers swapped to a stronger drive, $buffered nets buffered, $split nets split"
        if {[llength $left]} { lappend summary "$label $step: left: [join $left {, }]" }
        if {!$swapped && !$buffered && !$split} return
        extraction_again "$label $step"
        electrical_line "$label $step"
    }
}
set slew_buffer_count 0
if {$round_mode eq "round"} {
    slew_by_drive "slew by drive" 3
} else {
    # A touch-up round repairs by drive alone, against its lower limit. Its cells
    # take names of their own, apart from the round's.
    set slew_buffer_count [round_setting ECO_ROUND_BUFFER_BASE 1000]
    slew_by_drive "touch-up slew by drive" 3
}
if {[worst_slack -max -scene slow] < $setup_margin} { setup_passes "setup repair after slew" 2 }
hold_line "repairs done, scan free"
electrical_line "repaired"

# ----------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------

# Only added cells and resized cells of another width move; each keeps a site
# clear on both sides, against DRT-1231 on a neighbour's pin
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
foreach name [dict keys $changed] { dpl::set_padding_inst [$block findInst $name] 1 1 }
legalize_outside_channel
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && ![dict exists $changed $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    }
}
check_placement

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[$inst getLocation] ne [lindex [dict get $start_cells $name] 1]} { incr moved }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]

# The repairs were judged before the legalization moved their cells: the nets
# with changed pins are estimated again from the legal places, for the record.
# The touch-up round that follows judges the route itself.
extraction_again "legalized"
electrical_line "legalized"

# ----------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------

# A net whose pins changed, or one of whose cells moved or changed footprint, is
# taken up afresh. After a stop on a pin without access point (DRT-1231), the make
# recipe runs the round again with the pin listed, and that attempt takes up every
# signal net but the untouched clock nets from its guide, as the route stage does.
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
    lappend reroute $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The nets whose drivers were swapped for slew are taken up afresh, so that the
# router can find them a shorter path than the one that the extraction read
foreach name [dict keys $slew_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {$name ni $reroute} { lappend reroute $name }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# The nets that the route left with a violation are taken up afresh too, with new
# guides: E06's route ended with two M2 spacing violations of eco_net_7217 to the
# routing obstruction of the monitor keep-out, from the 17th iteration to the 64th,
# and sign-off's routing check fails on them
set violation_nets {}
set drc_file $reports/$round_drc_in
if {![file exists $drc_file]} { error "no violation report $drc_file of the route" }
set channel [open $drc_file]
foreach name [regexp -all -inline {net:(\S+)} [read $channel]] {
    if {[string match net:* $name]} continue
    dict set violation_nets $name 1
}
close $channel
foreach name [dict keys $violation_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of the route's violations is not in the database" }
    if {$name ni $reroute} { lappend reroute $name }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
lappend summary "nets with a violation of the route, rerouted: [dict size $violation_nets] ([join [dict keys $violation_nets] {, }])"

set reroute [lsort -unique $reroute]
global_route -end_incremental -allow_congestion

# The globally routed database and the figures so far, for the later attempts
set channel_cells [cells_in_channel $start_cells]
set start_count [dict size $start_cells]
save_stage $repaired_odb
set state [open $state_file.tmp w]
foreach name {summary added removed resized moved channel_cells start_count reroute round_start} {
    puts $state [list set $name [set $name]]
}
close $state
file rename -force $state_file.tmp $state_file
# The detailed route runs in a fresh session from the saved database: in the
# release run the repairs' session held 19.3 GB when the router began (fourteen
# readings of the extraction at two corners), and the router took it past the
# machine's 47 GB. The make recipe runs the next attempt on exit status 3.
puts "ECO round: repairs saved in $repaired_odb, the route runs in a fresh session"
exit 3
} else {
    if {![file exists $repaired_odb] || ![file exists $state_file]} {
        error "attempt $route_attempt: no database or figures of the first attempt"
    }
    load_corner_stage $repaired_odb
    set block [ord::get_db_block]
    source $state_file
}

# After a stop on a pin without access point (DRT-1231), the make recipe runs the
# round again with the pins met so far. From the second attempt on, the wires of
# the nets of each listed pin's cell and of the cells within 2 um of it are
# destroyed, and the detailed route takes them up afresh from their guides, as the
# closing help of the sign-off command advises for DRT-1231 (the frozen round, R06, routed
# at its second attempt with those nets in its global route). Run E08 met a second
# such pin in its second attempt, 17 minutes into the route, so the pins add up
# over the attempts. The block is never routed whole from its guides.
set pin_names {}
if {[info exists ::env(ECO_REROUTE_PINS)] && [file exists $::env(ECO_REROUTE_PINS)]} {
    set pin_names [lsearch -all -inline -not [split [string trim [exec cat $::env(ECO_REROUTE_PINS)]] \n] {}]
}
if {[llength $pin_names]} { puts "earlier attempts stopped on: [join $pin_names {, }]" }
if {$route_attempt > 2 && ![llength $pin_names]} { error "attempt $route_attempt without the pins of the earlier ones" }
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
            lappend reroute [$net getName]
            incr count
        }
    }
    return $count
}
if {$route_attempt > 1} {
    foreach pin_name $pin_names { puts "reroute around $pin_name: [reroute_around_pin $pin_name] nets" }
    set reroute [lsort -unique $reroute]
}

set route_start [clock seconds]
detailed_route -output_drc $reports/${round_name}_drc.rpt -droute_end_iter 64 -verbose 1
set route_time [expr {[clock seconds] - $route_start}]
check_antennas -report_file $reports/${round_name}_antenna.txt
set violations 0
if {[file exists $reports/${round_name}_drc.rpt]} {
    set channel [open $reports/${round_name}_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
}

# ----------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------

filler_placement [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL]
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set peak "unknown"
if {![catch {open /proc/self/status} status]} {
    regexp -line {^VmHWM:\s+(\d+)\s+kB} [read $status] -> peak
    close $status
    set peak [format "%.1f GB" [expr {$peak / 1048576.0}]]
}
set report [open $reports/$round_name.txt w]
puts $report [join $summary \n]
puts $report ""
puts $report [format "%-34s %d" "cells at the start" $start_count]
puts $report [format "%-34s %d" "cells added" $added]
puts $report [format "%-34s %d" "cells removed" $removed]
puts $report [format "%-34s %d" "cells resized or swapped" $resized]
puts $report [format "%-34s %d" "cells moved" $moved]
puts $report [format "%-34s %d" "new cells in the keep-out channel" $channel_cells]
puts $report [format "%-34s %d" "nets rerouted" [llength $reroute]]
puts $report [format "%-34s %d s" "detailed route" $route_time]
puts $report [format "%-34s %d" "detailed route attempts" [expr {$route_attempt - 1}]]
puts $report [format "%-34s %d" "router violations left" $violations]
puts $report [format "%-34s %d s" "whole stage" [expr {[clock seconds] - $round_start}]]
puts $report [format "%-34s %s" "peak memory" $peak]
close $report

write_round_output
