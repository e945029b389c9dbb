# ----------------------------------------------------------------------
# eco_repair.tcl  Design and timing repair of the mapped ECO
# ----------------------------------------------------------------------

# Sourced by eco_map.tcl inside its incremental global route, once the mapped
# cells are legalized and before the reroute

set corners {slow fast}
set repair_summary {}

proc repair_lines {label} {
    global corners repair_summary
    foreach corner $corners { lappend repair_summary [timing_line "$label, func" $corner] }
    unset_case_analysis [get_ports scan_en]
    foreach corner $corners {
        lappend repair_summary [format "%-26s %-5s hold WNS %7.1f TNS %9.1f ps" "$label, scan free" $corner \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------

# Every net that the mapping touched is estimated from placement, the others keep
# the start's extraction. The estimate of the whole design comes first, because it
# also sets up the estimator for the repair. Read before the edits, the SPEF would
# leave the estimator a list of edited nets that the repair refuses (EST-0104).
# Read after them, it names pins and cells that the edits removed, which only the
# touched nets hold, so those warnings are silenced.
set_flow_rc
set_clock_rc
estimate_parasitics -placement
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
foreach corner $corners { read_spef -corner $corner $spef_file }
unsuppress_message STA 1648
unsuppress_message STA 1650
unsuppress_message STA 1651
set estimated 0
foreach net [touched_nets] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr estimated
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc
set_false_path -hold -from [get_ports scan_en]

repair_lines "mapped"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# On the frozen database the placement estimate reads setup 6.5 ps better than the
# route's extraction (+27.4 against +20.9 ps at SS on R05), so setup is repaired
# to 12 ps, the frozen round's 5 and that gap.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 12 -skip_buffer_removal

# Hold with scan_en free, as in the frozen repair round, with the kit's hold
# buffers freed for this step only
unset_case_analysis [get_ports scan_en]
set ::ecs_scan_free 1
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
# The frozen rounds lost 13 ps (R03) and 14 ps (T01) of hold at FF from their
# estimates to the rerouted extraction, so the margin is 15.
repair_timing -hold -hold_margin 15 -max_buffer_percent 2
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
set_case_analysis 0 [get_ports scan_en]
set ::ecs_scan_free 0

# A hold buffer can take a far load (hold17559 in the frozen trial T01), so slew,
# capacitance and fanout are repaired once more after it.
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------
# Legalization of the repaired cells
# ----------------------------------------------------------------------

# Only cells that the repair added or gave another footprint move. Every other
# cell, the mapped ones too, is locked in its place.
set repair_added {}
set repair_resized {}
set repair_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
        dict incr repair_added [[$inst getMaster] getName]
        dict set repair_changed $name 1
        continue
    }
    set master [lindex [dict get $before_repair $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
        dict set repair_resized $name [dict exists $start_cells $name]
        if {[footprint [[$inst getMaster] getName]] ne [footprint $master]} {
            dict set repair_changed $name 1
            continue
        }
    }
    if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
}
set placed_at {}
foreach name [dict keys $repair_changed] { dict set placed_at $name [[$block findInst $name] getLocation] }
# Each added or re-footprinted cell keeps a site clear on both sides, as in the
# mapping's legalization, so that no routed neighbour's pin loses its access points
foreach name [dict keys $repair_changed] { dpl::set_padding_inst [$block findInst $name] 1 1 }
legalize_outside_channel
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_repair $name] && ![dict exists $repair_changed $name]} {
        $inst setPlacementStatus [lindex [dict get $before_repair $name] 2]
    }
}
check_placement

# Cells that the legalization moved, and the estimates of their nets
set repair_moved {added 0 frozen 0 mapped 0}
set moved_nets {}
dict for {name location} $placed_at {
    set inst [$block findInst $name]
    if {[$inst getLocation] eq $location} continue
    if {![dict exists $before_repair $name]} {
        dict incr repair_moved added
    } else {
        dict incr repair_moved [expr {[dict exists $start_cells $name] ? "frozen" : "mapped"}]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set moved_nets [$net getName] 1 }
    }
}
foreach name [dict keys $moved_nets] { est::estimate_parasitic_net [sta::find_net $name] }

repair_lines "repaired"
