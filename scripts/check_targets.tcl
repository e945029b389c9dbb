# ----------------------------------------------------------------------
# check_targets.tcl  Layout targets that sign-off does not measure
# ----------------------------------------------------------------------

# Run in openroad with TARGETS_ODB, TARGETS_NETLIST (the synthesized netlist of that
# layout), TARGETS_REPORT and optionally TARGETS_SPEF and TARGETS_RENAMED. Without a
# SPEF the parasitics are estimated from placement. TARGETS_RENAMED is the ECO
# mapping's report (eco_map.txt), whose registers renamed by synthesis stand in the
# layout under their frozen names; its count line and its list of name pairs must
# agree. A figure that can't be measured fails.

source $::env(ECS_ROOT)/flow/scripts/setup.tcl
source $::env(ECS_ROOT)/flow/scripts/corners.tcl

set odb     $::env(TARGETS_ODB)
set netlist $::env(TARGETS_NETLIST)
set output  $::env(TARGETS_REPORT)
set spef    [expr {[info exists ::env(TARGETS_SPEF)] ? $::env(TARGETS_SPEF) : ""}]
set renamed_file [expr {[info exists ::env(TARGETS_RENAMED)] ? $::env(TARGETS_RENAMED) : ""}]
foreach file [concat $odb $netlist $spef $renamed_file] {
    if {![file exists $file]} { error "no file $file" }
}
set renamed {}
if {$renamed_file ne ""} {
    set channel [open $renamed_file]
    set lines [split [read $channel] \n]
    close $channel
    set count_line [lsearch -regexp -inline $lines {^registers renamed by synthesis\s+\d+$}]
    if {$count_line eq ""} { error "$renamed_file has no count of registers renamed by synthesis" }
    set count [lindex $count_line end]
    set first [expr {[lsearch -exact $lines "registers renamed by synthesis, patched and frozen name"] + 1}]
    if {$count && $first == 0} { error "$renamed_file counts $count renamed registers and lists none" }
    if {$count} {
        foreach line [lrange $lines $first [expr {$first + $count - 1}]] {
            if {![regexp {^\s+(\S+)\s+(\S+)$} $line -> patched frozen]} {
                error "$renamed_file: not a pair of register names: $line"
            }
            dict set renamed $patched $frozen
        }
        if {[regexp {^\s+\S+\s+\S+$} [lindex $lines [expr {$first + $count}]]]} {
            error "$renamed_file lists more renamed registers than its count of $count"
        }
    }
}

set rows {}
set details {}
set failures 0

# Runs a measurement that returns {figure passed note}. An error in it is a failure.
proc measure {target limit script} {
    if {[catch { uplevel 1 $script } result]} {
        set figure "not measured"
        set verdict FAIL
        set note [lindex [split $result \n] 0]
    } else {
        lassign $result figure passed note
        set verdict [expr {$passed ? "PASS" : "FAIL"}]
    }
    if {$verdict eq "FAIL"} { incr ::failures }
    lappend ::rows [format "%-38s %-18s %-24s %-6s %s" $target $figure $limit $verdict $note]
}

# A figure that is reported without a bar. Failing to measure it still fails.
proc report_figure {target script} {
    if {[catch { uplevel 1 $script } result]} {
        incr ::failures
        lappend ::rows [format "%-38s %-18s %-24s %-6s %s" $target "not measured" "reported" FAIL [lindex [split $result \n] 0]]
    } else {
        lassign $result figure note
        lappend ::rows [format "%-38s %-18s %-24s %-6s %s" $target $figure "reported" info $note]
    }
}

proc to_um {value} { expr {double($value) / $::dbu} }
proc box_um {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { to_um $value } }
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

read_corner_views slow
read_db $odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Threshold share
# ----------------------------------------------------------------------

# Fill, decap (both CORE SPACER in the kit), taps and macros are not counted
measure "SLVT share of standard cells" "at most 28 %" {
    set counted 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
        incr counted
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    if {!$counted} { error "no standard cells in the database" }
    set share [expr {100.0 * $slvt / $counted}]
    list [format "%.1f %%" $share] [expr {$share <= 28.0}] "$slvt of $counted cells"
}

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

proc in_layout {name} {
    expr {[$::block findInst $name] ne "NULL" || [$::block findInst [string map {[ \\[ ] \\]} $name]] ne "NULL"}
}

# Names of the layout's instances without the cell suffix, brackets unescaped
proc layout_keys {} {
    if {[info exists ::layout_key_set]} { return $::layout_key_set }
    set ::layout_key_set {}
    foreach inst [$::block getInsts] {
        set name [string map {\\[ [ \\] ]} [$inst getName]]
        regsub {\$_[A-Z0-9_]+_$} $name {} key
        dict set ::layout_key_set $key 1
    }
    return $::layout_key_set
}

lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

# The height is rounded to the macro grid, so 1.5 is held within 0.05
measure "outline height to width" "1.45 to 1.55" {
    set ratio [expr {($die_y2 - $die_y1) / ($die_x2 - $die_x1)}]
    list [format "%.3f" $ratio] [expr {$ratio >= 1.45 && $ratio <= 1.55}] \
        [format "die %.3f x %.3f um" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
}

# The outline is sized from the synthesized netlist with every flop as its scan twin.
# Rounding the core to rows and the macro grid moves the figure by under 0.3 points,
# and the tolerance leaves about 2% of the cell area for netlist changes after freeze.
measure "utilization at the floorplan" "52 +- 1 %" {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set cell_area 0.0
    set macro_area 0.0
    set registers 0
    set missing 0
    foreach {- cell name} [regexp -all -inline -line {^[ \t]*([A-Za-z]\w*)[ \t]+(\\\S+|[A-Za-z_]\S*)[ \t]*\(} $text] {
        if {$cell eq "module"} continue
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "cell $cell of the netlist is in no library" }
        if {[regexp {^(DFF|SDF|DHL|DLL)} $cell] || [$master isBlock]} {
            incr registers
            # The layout keeps the brackets of an escaped name escaped
            set name [string trimleft $name \\]
            if {![in_layout $name]} {
                # a renamed register stands in the layout under its other name, with
                # the cell suffix that the layout gave it
                regsub {\$_[A-Z0-9_]+_$} $name {} key
                if {![dict exists $renamed $key] || ![dict exists [layout_keys] [dict get $renamed $key]]} {
                    incr missing
                }
            }
        }
        if {[regexp {^DFF([HL])QNx(\d+)_(ASAP7_\w+)$} $cell -> edge drive kit]} {
            set master [$db findMaster SDF${edge}x${drive}_$kit]
            if {$master eq "NULL"} { error "no scan twin of $cell" }
        }
        set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    if {!$registers} { error "no registers or macros in $netlist" }
    if {$missing} { error "$missing of the netlist's $registers registers and macros are not in the layout" }
    set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    list [format "%.1f %%" $utilization] [expr {abs($utilization - 52.0) <= 1.0}] \
        [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
}

# ----------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------

# The floorplan records the keep-out in the block property keepout
set keepout {}
set found [odb::dbStringProperty_find $block keepout]
if {$found ne "NULL"} { set keepout [$found getValue] }

measure "keep-out box" "24 x 24 um, lower left" {
    if {[llength $keepout] != 4} { error "no keep-out property in the database" }
    lassign $keepout x1 y1 x2 y2
    set inside [expr {$x1 >= $die_x1 && $y1 >= $die_y1 && $x2 <= ($die_x1 + $die_x2) / 2 && $y2 <= ($die_y1 + $die_y2) / 2}]
    list [format "%.2f x %.2f um" [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
        [expr {$x2 - $x1 >= 24.0 - 1e-6 && $y2 - $y1 >= 24.0 - 1e-6 && $inside}] \
        [format "at (%.3f, %.3f) um" $x1 $y1]
}

measure "cells over keep-out and 2 um halo" "none" {
    if {[llength $keepout] != 4} { error "no keep-out property in the database" }
    lassign $keepout x1 y1 x2 y2
    set halo [list [expr {$x1 - 2.0}] [expr {$y1 - 2.0}] [expr {$x2 + 2.0}] [expr {$y2 + 2.0}]]
    set names {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlap [box_um [$inst getBBox]] $halo]} { lappend names [$inst getName] }
    }
    list [llength $names] [expr {![llength $names]}] [join [lrange $names 0 2] ", "]
}

# Every shape of every signal wire, against the keep-out with its 2 um halo. A database
# without detailed routing fails, since its wires can't be judged.
measure "signal nets routed over keep-out and 2 um halo" "none" {
    if {[llength $keepout] != 4} { error "no keep-out property in the database" }
    set crossing {}
    set unrouted 0
    lassign $keepout kx1 ky1 kx2 ky2
    lassign [lmap value [list [expr {$kx1 - 2.0}] [expr {$ky1 - 2.0}] [expr {$kx2 + 2.0}] [expr {$ky2 + 2.0}]] \
                 { expr {round($value * $dbu)} }] x1 y1 x2 y2
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
            continue
        }
        odb::dbWirePathItr_begin $paths $wire
        set hit 0
        while {!$hit && [odb::dbWirePathItr_getNextPath $paths $path]} {
            while {[odb::dbWirePathItr_getNextShape $paths $shape]} {
                set box [odb::dbWirePathShape_shape_get $shape]
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} { lappend crossing [$net getName] }
    }
    set note [lrange $crossing 0 2]
    if {$unrouted} { lappend note "$unrouted nets without detailed routing" }
    list [llength $crossing] [expr {![llength $crossing] && !$unrouted}] [join $note ", "]
}

# ----------------------------------------------------------------------
# Clock tree at the slow corner
# ----------------------------------------------------------------------

proc load_parasitics {} {
    if {$::spef ne ""} {
        read_spef $::spef
    } else {
        estimate_parasitics -placement
    }
}
if {$spef ne ""} {
    set parasitics "extracted, $spef"
} else {
    set parasitics "estimated from placement (set_wire_rc, estimate_parasitics -placement)"
}

# An error here is kept, and every clock figure fails with it
set timing_error ""
set latency {}
set port_registers {}
if {[catch {
    set_flow_rc
    set_clock_rc

    # The SDC places its port budgets from the clock arrival, so parasitics are loaded
    # before it is read, and again after it sets the port loads
    load_parasitics
    set ::clock_tree_built 1
    read_flow_sdc
    set_propagated_clock [all_clocks]
    load_parasitics
    if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} { error "the session's time unit is not 1 ps" }

    # Latency of each flop's clock pin, midway between early and late, so that the 5%
    # derates cancel. Macros are left out.
    foreach clock {core_clk ring_clk} {
        set edge_time [expr {[[sta::find_clock $clock] time rise] * 1e12}]
        set rising [all_registers -rise_clock $clock -edge_triggered -clock_pins]
        set all    [all_registers -clock $clock -edge_triggered -clock_pins]
        if {[llength $rising] != [llength $all]} {
            error "[expr {[llength $all] - [llength $rising]}] flops of $clock are not on its rising edge"
        }
        foreach pin $rising {
            set inst [$pin instance]
            if {[[$db findMaster [get_property $inst ref_name]] isBlock]} continue
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                error "no clock arrives at [get_full_name $pin]"
            }
            dict set latency $clock [get_full_name $inst] [expr {($early + $late) / 2 - $edge_time}]
        }
    }

    # Port registers start a path to an output or end a path from an input. The resets
    # are asynchronous and timed without clock latency, and scan_en is held by case
    # analysis, so neither has port registers.
    set exempt {core_clk ring_clk core_rst_n ring_rst_n scan_en}
    foreach name $exempt {
        if {[get_ports -quiet $name] eq ""} { error "no port $name" }
    }
    set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $exempt} continue; set port }]
    set ends [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]]
    foreach pin $ends {
        set inst [$pin instance]
        if {$inst ne "NULL"} { dict set port_registers [get_full_name $inst] 1 }
    }
} message]} {
    set timing_error "timing setup: [lindex [split $message \n] 0], see the log"
}

# The insertion delay is the latest flop's latency
foreach clock {core_clk ring_clk} {
    measure "$clock insertion delay, SS" "under 300 ps" {
        if {$timing_error ne ""} { error $timing_error }
        if {![dict exists $latency $clock]} { error "no flop on $clock" }
        set values [dict values [dict get $latency $clock]]
        set latest [tcl::mathfunc::max {*}$values]
        list [format "%.1f ps" $latest] [expr {$latest < 300.0}] \
            [format "latest of %d flops, mean %.1f ps" [llength $values] [mean $values]]
    }
}

foreach clock {core_clk ring_clk} {
    measure "$clock skew at port registers, SS" "under 40 ps" {
        if {$timing_error ne ""} { error $timing_error }
        set values {}
        dict for {name value} [dict get $latency $clock] {
            if {[dict exists $port_registers $name]} { lappend values $value }
        }
        if {[llength $values] < 2} { error "fewer than two port registers on $clock" }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        list [format "%.1f ps" [expr {$high - $low}]] [expr {$high - $low < 40.0}] \
            [format "%d flops, %.1f to %.1f ps" [llength $values] $low $high]
    }
}

# Each macro against the mean of the flops that drive its inputs. The advance is
# reported only, since the slack check at every corner judges macro hold and read timing.
report_figure "macro clock advance, SS" {
    if {$timing_error ne ""} { error $timing_error }
    set worst ""
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set clock_pins {}
        set data_pins {}
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {[get_property $pin is_clock]} { lappend clock_pins $pin } else { lappend data_pins $pin }
        }
        if {![llength $clock_pins] || ![llength $data_pins]} { error "$name has no clock or no data input" }
        set macro_latency [mean [lmap pin $clock_pins {
            expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
        }]]
        set drivers {}
        foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
            set driver [$pin instance]
            if {$driver eq "NULL"} continue
            set driver [get_full_name $driver]
            if {[dict exists $latency core_clk $driver]} { dict set drivers $driver [dict get $latency core_clk $driver] }
        }
        if {![dict size $drivers]} { error "no flop drives $name" }
        set advance [expr {[mean [dict values $drivers]] - $macro_latency}]
        lappend ::details [format "  %-32s %6.1f ps ahead of %4d flops" $name $advance [dict size $drivers]]
        if {$worst eq "" || abs($advance - 100.0) > abs([lindex $worst 0] - 100.0)} { set worst [list $advance $name] }
        incr count
    }
    if {$count != 16} { error "$count macros, not 16" }
    lassign $worst advance name
    list [format "%.1f ps" $advance] "farthest of 16 from 100 ps: $name"
}

# ----------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------

lappend rows [format "%-38s %-18s %-24s %-6s %s" "flat timing across the hierarchy" "n/a" "-" "n/a" \
    "the slice is one flat level"]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set lines [list "check_targets [file tail $odb]" "parasitics $parasitics" ""]
lappend lines [format "%-38s %-18s %-24s %-6s %s" target figure limit result note]
lappend lines {*}$rows
lappend lines "" "check_targets [file tail $odb]: [llength $rows] targets, $failures failures"
set report [open $output w]
puts $report [join $lines \n]
if {[llength $details]} {
    puts $report "\nmacro clock advance at SS"
    puts $report [join $details \n]
}
close $report
puts [join $lines \n]
exit [expr {$failures > 0}]
