# ----------------------------------------------------------------------
# eco_clear.tcl  Reroute of nets left too close to a routing obstruction
# ----------------------------------------------------------------------

# The detailed router can end a route with a net's via landing within the wide
# spacing of a routing obstruction, and keep it through all of its iterations
# when the net is taken up again from a new guide: on the ECO's last rounds a
# net ran on the first M6 track above the monitor halo's obstruction, whose M5
# spacing to that obstruction is 72 nm as a wide shape, and its VIA56 came down
# there with an M5 landing 65 nm from the obstruction's edge. The M6 wire itself
# is legal, so the router saw no reason to leave the track.
#
# This stage reads the violation report of the route before it. For each
# violation between one net and an obstruction it finds the net's via whose
# landing on the violation's layer stands within that layer's wide spacing of
# the obstruction, and blocks the via's other layer along the obstruction's
# edge, on the via's track, with a temporary obstruction narrower than the
# layer's wire. The net's wire is destroyed and routed again from a new global
# guide; the temporary obstructions are then removed, so that only the
# rerouted nets differ from the input. A track blocked in this way that holds a
# shape of another net, or of a supply, stops the stage, since the router would
# move that net too.
#
# The stage writes its input again unchanged when the report holds no such
# violation, and fails when another kind of violation is in it, or when its own
# route leaves any violation: the database is then kept under another name for
# inspection.

source $::env(ECS_ROOT)/flow/scripts/setup.tcl

proc clear_setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set clear_in     [clear_setting ECO_CLEAR_IN 6_4_eco_touch_2]
set clear_out    [clear_setting ECO_CLEAR_OUT 6_final]
set clear_drc_in [clear_setting ECO_CLEAR_DRC_IN 6_eco_touch_2_drc.rpt]
set clear_name   [clear_setting ECO_CLEAR_NAME 6_eco_clear]
set route_attempt [clear_setting ECO_ATTEMPT 1]
set stage_start [clock seconds]

load_stage $build/$clear_in.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set summary {}

proc write_clear_output {odb_name} {
    global build
    save_stage $build/$odb_name.odb
    write_def $build/$odb_name.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$odb_name.v
}
proc write_summary {} {
    global reports clear_name summary
    set report [open $reports/$clear_name.txt w]
    puts $report [join $summary \n]
    close $report
}

# ----------------------------------------------------------------------
# Violations of the route before
# ----------------------------------------------------------------------

set drc_file $reports/$clear_drc_in
if {![file exists $drc_file]} { error "no violation report $drc_file of the route before" }
set channel [open $drc_file]
set text [read $channel]
close $channel
set violations {}
set current {}
foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
        set current [dict create type [string trim $type]]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        if {![dict size $current]} { error "unparsed line of $drc_file: $line" }
        dict set current nets [lsort -unique [lmap item [regexp -all -inline {net:\S+} $sources] {string range $item 4 end}]]
        dict set current obstruction [expr {[string first obstruction: $sources] >= 0}]
    } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        if {![dict exists $current nets]} { error "unparsed line of $drc_file: $line" }
        dict set current box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        dict set current layer $layer
        lappend violations $current
        set current {}
    } else {
        error "unparsed line of $drc_file: $line"
    }
}
if {[dict size $current]} { error "violation without its box at the end of $drc_file" }
lappend summary [format "%-34s %d" "violations of the route before" [llength $violations]]

if {![llength $violations]} {
    lappend summary "no violation: the routed database is written again unchanged"
    write_clear_output $clear_out
    file copy -force $drc_file $reports/${clear_name}_drc.rpt
    write_summary
    exit 0
}
foreach violation $violations {
    if {![dict get $violation obstruction] || [llength [dict get $violation nets]] != 1} {
        error "violation that this stage does not take up: $violation"
    }
}

# ----------------------------------------------------------------------
# The via of each violation, and the track that it came from
# ----------------------------------------------------------------------

proc layer_wide_spacing {layer} {
    # The layer's parallel run length table at the width of an obstruction,
    # which the router reads as a wide shape
    set rule [$layer findV55Spacing [expr {100 * [$layer getWidth]}] 0]
    if {$rule <= [$layer getSpacing]} { error "no wide spacing on [$layer getName]" }
    return $rule
}
proc box_gap {a b} {
    # Distance between two boxes given as {x1 y1 x2 y2}, 0 when they touch
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
    set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
    return [expr {max($dx, $dy)}]
}
proc net_vias {net} {
    # Each tech via of the net's wire: {name x y {layer box} ...}
    set vias {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $vias }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            lassign $point x y
            set boxes {}
            foreach box [$via getBoxes] {
                lappend boxes [[$box getTechLayer] getName] \
                    [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            lappend vias [list [$via getName] $x $y $boxes]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            error "net [$net getName] has a block via, which this stage does not read"
        }
    }
    return $vias
}

set strips {}
set clear_nets {}
foreach violation $violations {
    set net_name [lindex [dict get $violation nets] 0]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "net $net_name of the violations is not in the database" }
    set layer_name [dict get $violation layer]
    set layer [$tech findLayer $layer_name]
    set box [dict get $violation box]
    # The obstruction on the layer that the violation's box touches
    set obstruction {}
    foreach candidate [$block getObstructions] {
        set candidate_box [$candidate getBBox]
        if {[[$candidate_box getTechLayer] getName] ne $layer_name} continue
        set candidate_rect [list [$candidate_box xMin] [$candidate_box yMin] [$candidate_box xMax] [$candidate_box yMax]]
        if {[box_gap $candidate_rect $box] == 0} { set obstruction $candidate_rect; break }
    }
    if {![llength $obstruction]} { error "no obstruction on $layer_name at the violation of $net_name, $box" }
    set wide [layer_wide_spacing $layer]
    set found 0
    foreach via [net_vias $net] {
        lassign $via via_name x y boxes
        if {![dict exists $boxes $layer_name]} continue
        set landing [dict get $boxes $layer_name]
        if {[box_gap $landing $box] > 0 || [box_gap $landing $obstruction] >= $wide} continue
        # The via's other routing layer, which must run parallel to the edge
        foreach {other_name other_box} $boxes {
            set other [$tech findLayer $other_name]
            if {$other_name eq $layer_name || [$other getType] ne "ROUTING"} continue
            lassign $obstruction ox1 oy1 ox2 oy2
            set edge_horizontal [expr {$y > $oy2 || $y < $oy1}]
            set direction [$other getDirection]
            if {($edge_horizontal && $direction ne "HORIZONTAL") || (!$edge_horizontal && $direction ne "VERTICAL")} {
                error "via $via_name of $net_name at $x $y: its layer $other_name runs across the obstruction's edge"
            }
            # A strip 8 nm thick on the via's track, which no wire on that track
            # can miss, along the whole edge of the obstruction
            set half 4
            if {$edge_horizontal} {
                set strip [list $ox1 [expr {$y - $half}] $ox2 [expr {$y + $half}]]
            } else {
                set strip [list [expr {$x - $half}] $oy1 [expr {$x + $half}] $oy2]
            }
            lappend strips [list $other_name $strip $net_name $via_name $x $y]
            set found 1
        }
    }
    if {!$found} { error "no via of $net_name lands within [expr {$wide / double($dbu)}] um of the obstruction at $box" }
    dict set clear_nets $net_name 1
}
set strips [lsort -unique $strips]
set dry_run [clear_setting ECO_CLEAR_DRY 0]

# ----------------------------------------------------------------------
# No other shape on a blocked track
# ----------------------------------------------------------------------

proc shape_conflicts {strip_layer strip skip_nets} {
    # Shapes of other nets and of the supplies on the strip's layer within the
    # layer's spacing, or the 40 nm reach of its end-of-line rule on M2 to M7,
    # of the strip, with 4 nm to spare
    global block tech
    set layer [$tech findLayer $strip_layer]
    set reach [expr {max([$layer getSpacing], 40) + 4}]
    set conflicts {}
    set supplies {}
    foreach net [$block getNets] {
        if {[dict exists $skip_nets [$net getName]]} continue
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    set layer_of [$sbox getTechLayer]
                    if {$layer_of eq "NULL" || [$layer_of getName] ne $strip_layer} continue
                    if {[box_gap [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $strip] < $reach} {
                        lappend supplies [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set path_layer ""
        set last {}
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
                set path_layer [[$decoder getLayer] getName]
                set last {}
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$path_layer eq $strip_layer} {
                    if {[llength $last]} {
                        lassign $last x1 y1
                        lassign $point x2 y2
                        set half [expr {[$layer getWidth] / 2}]
                        set segment [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
                    } else {
                        lassign $point x1 y1
                        set segment [list $x1 $y1 $x1 $y1]
                    }
                    if {[box_gap $segment $strip] < $reach} { lappend conflicts [$net getName] }
                }
                set last $point
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                lassign $last x y
                foreach box [[$decoder getTechVia] getBoxes] {
                    if {[[$box getTechLayer] getName] ne $strip_layer} continue
                    set via_box [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    if {[box_gap $via_box $strip] < $reach} { lappend conflicts [$net getName] }
                }
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                # A patch at the last point, whose offsets the Tcl interface
                # does not return: taken as two wire widths each way of the point
                if {$path_layer eq $strip_layer && [llength $last]} {
                    lassign $last x y
                    set patch [expr {2 * [$layer getWidth]}]
                    if {[box_gap [list [expr {$x - $patch}] [expr {$y - $patch}] [expr {$x + $patch}] [expr {$y + $patch}]] $strip] < $reach} {
                        lappend conflicts [$net getName]
                    }
                }
            }
        }
    }
    return [list [lsort -unique $conflicts] $supplies $reach]
}

proc split_strip {strip supplies reach} {
    # The strip less each supply shape on its track and the reach around it:
    # the supplies are fixed, so the router moves none of them, and a wire on
    # the track cannot pass them anyway
    lassign $strip x1 y1 x2 y2
    set horizontal [expr {($x2 - $x1) > ($y2 - $y1)}]
    set pieces [list [expr {$horizontal ? $x1 : $y1}] [expr {$horizontal ? $x2 : $y2}]]
    foreach supply $supplies {
        lassign $supply sx1 sy1 sx2 sy2
        set low  [expr {($horizontal ? $sx1 : $sy1) - $reach}]
        set high [expr {($horizontal ? $sx2 : $sy2) + $reach}]
        set kept {}
        foreach {start end} $pieces {
            if {$high <= $start || $low >= $end} { lappend kept $start $end; continue }
            if {$low > $start} { lappend kept $start $low }
            if {$high < $end} { lappend kept $high $end }
        }
        set pieces $kept
    }
    set result {}
    foreach {start end} $pieces {
        if {$horizontal} { lappend result [list $start $y1 $end $y2] } else { lappend result [list $x1 $start $x2 $end] }
    }
    return $result
}

set pieces {}
foreach entry $strips {
    lassign $entry strip_layer strip net_name via_name x y
    lassign [shape_conflicts $strip_layer $strip $clear_nets] conflicts supplies reach
    set line [format "%-34s %s %s um, for %s at its %s (%.3f, %.3f) um" "temporary strip" $strip_layer \
        [join [lmap value $strip {format %.3f [expr {$value / double($dbu)}]}] " "] \
        $net_name $via_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend summary $line
    puts $line
    if {[llength $conflicts]} {
        lappend summary "other nets' shapes on the blocked track: [join $conflicts {, }]"
        write_summary
        error "the strip on $strip_layer at $strip holds shapes of [join $conflicts {, }]"
    }
    set split [split_strip $strip $supplies $reach]
    lappend summary [format "%-34s %d supply shapes on the track, %d pieces" "" [llength $supplies] [llength $split]]
    foreach piece $split { lappend pieces [list $strip_layer $piece] }
}

# A dry run (ECO_CLEAR_DRY=1) ends here, after the strips and their check
if {$dry_run} {
    write_summary
    puts "dry run: [llength $strips] strips, no reroute"
    exit 0
}

# ----------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------

set temporary {}
foreach entry $pieces {
    lassign $entry strip_layer strip
    lassign $strip x1 y1 x2 y2
    lappend temporary [odb::dbObstruction_create $block [$tech findLayer $strip_layer] $x1 $y1 $x2 $y2]
}

global_route -start_incremental
foreach net_name [dict keys $clear_nets] {
    set net [$block findNet $net_name]
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -allow_congestion
lappend summary [format "%-34s %s" "nets rerouted" [join [dict keys $clear_nets] {, }]]

# After a stop on a pin without access point (DRT-1231), the make recipe runs the
# stage again with the pins met so far; the wires of the nets of each listed
# pin's cell and of the cells within 2 um of it are then taken up as well, as in
# the repair round (eco/scripts/eco_round.tcl)
set pin_names {}
if {[info exists ::env(ECO_REROUTE_PINS)] && [file exists $::env(ECO_REROUTE_PINS)]} {
    set pin_names [lsearch -all -inline -not [split [string trim [exec cat $::env(ECO_REROUTE_PINS)]] \n] {}]
}
if {$route_attempt > 1 && ![llength $pin_names]} { error "attempt $route_attempt without the pins of the earlier ones" }
set around 0
foreach pin_name $pin_names {
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin_name]]] }
    if {$inst eq "NULL"} { error "no cell for the pin $pin_name without access point" }
    set box [$inst getBBox]
    set margin [expr {2 * $dbu}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} continue
        if {[$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr around
        }
    }
    puts "reroute around $pin_name"
}
lappend summary [format "%-34s %d" "nets taken up around stops" $around]

set route_start [clock seconds]
detailed_route -output_drc $reports/${clear_name}_drc.rpt -droute_end_iter 64 -verbose 1
set route_time [expr {[clock seconds] - $route_start}]
foreach obstruction $temporary { odb::dbObstruction_destroy $obstruction }
check_antennas -report_file $reports/${clear_name}_antenna.txt

set left 0
if {[file exists $reports/${clear_name}_drc.rpt]} {
    set channel [open $reports/${clear_name}_drc.rpt]
    set left [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
}
set peak "unknown"
if {![catch {open /proc/self/status} status]} {
    regexp -line {^VmHWM:\s+(\d+)\s+kB} [read $status] -> peak
    close $status
    set peak [format "%.1f GB" [expr {$peak / 1048576.0}]]
}
lappend summary [format "%-34s %d s" "detailed route" $route_time]
lappend summary [format "%-34s %d" "detailed route attempts" $route_attempt]
lappend summary [format "%-34s %d" "router violations left" $left]
lappend summary [format "%-34s %d s" "whole stage" [expr {[clock seconds] - $stage_start}]]
lappend summary [format "%-34s %s" "peak memory" $peak]
write_summary

if {$left} {
    write_clear_output ${clear_out}_uncleared
    error "the reroute left $left violations: database kept as ${clear_out}_uncleared.odb"
}
write_clear_output $clear_out
