# ----------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of the placed design
# ----------------------------------------------------------------------

# Run in openroad with CHECK_ODB naming the database. Prints one line a finding and
# exits 1 on any, or when it can't read what it checks.

set odb $::env(CHECK_ODB)
if {![file exists $odb]} { error "no database $odb" }
read_db $odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
proc to_um {value} { return [expr {double($value) / $::dbu}] }
proc box_um {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { to_um $value } }
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}
proc property {object name} {
    foreach kind {String Int} {
        set found [odb::db${kind}Property_find $object $name]
        if {$found ne "NULL"} { return [$found getValue] }
    }
    error "no property $name on [$object getName]"
}

lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set core_width  [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

# CHECK_SCOPE=keepout checks the keep-out section alone, which holds on a final
# database too, where spare cells, fill and repair break the floorplan's other targets
set keepout_only [expr {[info exists ::env(CHECK_SCOPE)] && $::env(CHECK_SCOPE) eq "keepout"}]
if {[info exists ::env(CHECK_SCOPE)] && !$keepout_only} { error "unknown CHECK_SCOPE $::env(CHECK_SCOPE)" }

# Utilization at the floorplan: the synthesized cells with scan flops and the macros,
# without taps. The database must be from before repair, as global placement leaves it.
if {!$keepout_only} {
set ratio [expr {$core_height / $core_width}]
if {abs($ratio - 1.5) > 0.05} { fail [format "outline is %.3f tall to 1 wide" $ratio] }
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set utilization [expr {100 * $area / ($core_width * $core_height)}]
if {abs($utilization - 52.0) > 1.5} { fail [format "utilization %.1f %% at the floorplan, not 52 %%" $utilization] }
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

set keepout [property $block keepout]
set keepout_halo [property $block keepout_halo]
lassign $keepout x1 y1 x2 y2
if {abs($x1 - 12.0) > 0.054 || abs($y1 - 36.0) > 0.27 || $x2 - $x1 < 24.0 || $y2 - $y1 < 24.0 || $x2 - $x1 > 24.06 || $y2 - $y1 > 24.3} {
    fail "keep-out $keepout is not 24 x 24 um at (12, 36)"
}
set off_x [expr {$x1 - $core_x1}]
set off_y [expr {$y1 - $core_y1}]
if {abs(round($off_x / 0.054) * 0.054 - $off_x) > 1e-6 || abs(round($off_y / 0.27) * 0.27 - $off_y) > 1e-6} {
    fail "keep-out $keepout is off the row and site grid"
}
if {abs([lindex $keepout_halo 0] - $x1 + 2.0) > 1e-6 || abs([lindex $keepout_halo 3] - $y2 - 2.0) > 1e-6} {
    fail "keep-out halo $keepout_halo is not 2 um"
}

# No routing layer is open over it or its halo, and nothing is placed in either
lassign $keepout_halo hx1 hy1 hx2 hy2
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set covered [box_um $box]
    if {[lindex $covered 0] <= $hx1 + 1e-6 && [lindex $covered 1] <= $hy1 + 1e-6 && [lindex $covered 2] >= $hx2 - 1e-6 && [lindex $covered 3] >= $hy2 - 1e-6} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} { fail "$layer is open over the keep-out or its halo" }
}
proc same {a b} {
    foreach x $a y $b { if {abs($x - $y) > 1e-3} { return 0 } }
    return 1
}
set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [same [box_um [$blockage getBBox]] $keepout_halo]} { set hard 1 }
}
if {!$hard} { fail "no placement blockage over the keep-out and its halo" }
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlap [box_um [$inst getBBox]] $keepout_halo]} {
        fail "[$inst getName] is placed in the keep-out or its halo"
    }
}

# No signal wire over the keep-out or its halo, on a routed database
set paths [odb::new_dbWirePathItr]
set path  [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWirePathItr_begin $paths $wire
    set hit 0
    while {!$hit && [odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $shape]} {
            if {[overlap [box_um [odb::dbWirePathShape_shape_get $shape]] $keepout_halo]} {
                set hit 1
                break
            }
        }
    }
    if {$hit} { fail "net [$net getName] is routed over the keep-out or its halo" }
}
foreach row [$block getRows] {
    if {[overlap [box_um [$row getBBox]] $keepout_halo]} { fail "row [$row getName] runs into the keep-out" }
}

if {$keepout_only} {
    puts [format "check_floorplan %s: keep-out and halo only, %d failures" [file tail $odb] $failures]
    exit [expr {$failures > 0}]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Each port's edge, its layers and its place in the order
set pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { fail "pin $name is not placed"; continue }
    set box [lindex [$bpin getBoxes] 0]
    lassign [box_um $box] px1 py1 px2 py2
    set layer [[$box getTechLayer] getName]
    if {$px1 <= $die_x1 + 1e-6}     { set edge west
    } elseif {$px2 >= $die_x2 - 1e-6} { set edge east
    } elseif {$py1 <= $die_y1 + 1e-6} { set edge south
    } elseif {$py2 >= $die_y2 - 1e-6} { set edge north
    } else { fail "pin $name is on no edge"; continue }
    if {$edge in {west east} && $layer ni {M4 M6} || $edge in {south north} && $layer ni {M5 M7}} {
        fail "pin $name is on $layer"
    }
    regexp {^(.*?)(\[(\d+)\])?$} $name -> bus - bit
    if {$bit eq ""} { set bit 0 }
    if {[regexp {^(snp|rsp)[0-7]_} $name]} {
        set wanted west
    } elseif {[regexp {^chk[0-7]_} $name] || $bus eq "reroute_mask"} {
        set wanted east
    } elseif {[regexp {^bpr[01]_} $name]} {
        set wanted north
    } else {
        set wanted south
    }
    if {$edge ne $wanted} { fail "pin $name is on the $edge edge, not $wanted" }
    dict set pins $name [list $edge [expr {($px1 + $px2) / 2}] [expr {($py1 + $py2) / 2}] $bus $bit]
}

# West and east, port N in the Nth eighth from the south, its bits in order
set eighth [expr {($die_y2 - $die_y1) / 8}]
set order {
    west {snp%d_valid snp%d_ready snp%d_desc rsp%d_valid rsp%d_hdr rsp%d_ready}
    east {chk%d_valid chk%d_hdr chk%d_ready}
}
foreach port {0 1 2 3 4 5 6 7} {
    dict for {edge buses} $order {
        set last -1.0
        foreach pattern $buses {
            set bus [format $pattern $port]
            set bits [lsort -integer -index 0 [lmap {name info} $pins {
                if {[lindex $info 3] ne $bus} continue
                list [lindex $info 4] [lindex $info 2]
            }]]
            if {![llength $bits]} { fail "no pins of $bus"; continue }
            foreach pair $bits {
                set y [lindex $pair 1]
                if {$y < $port * $eighth || $y > ($port + 1) * $eighth} { fail "$bus\[[lindex $pair 0]\] is outside eighth $port of the $edge edge" }
                if {$y <= $last} { fail "$bus\[[lindex $pair 0]\] is out of order on the $edge edge" }
                set last $y
            }
        }
    }
}
dict for {name info} $pins {
    set y [lindex $info 2]
    set x [lindex $info 1]
    if {[lindex $info 3] eq "reroute_mask" && abs($y - $die_y2 / 2) > 2.0} { fail "$name is not in the middle of the east edge" }
    if {$name eq "core_clk" && abs($x - $die_x2 / 2) > 1.0} { fail "core_clk is not in the middle of the south edge" }
}
set lane0 [lmap {name info} $pins { if {[string match bpr0_* $name]} { lindex $info 1 } else continue }]
set lane1 [lmap {name info} $pins { if {[string match bpr1_* $name]} { lindex $info 1 } else continue }]
if {[tcl::mathfunc::max {*}$lane0] >= [tcl::mathfunc::min {*}$lane1]} { fail "bpr0 is not west of bpr1" }

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Even ports: entry table facing west (R0) at x = 44 um of a 135 um core, sequence table
# back to back facing east (MY). Odd ports: the mirror image at x = 84 um.
set pairs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_port([0-7])\.u_(entry|seq)_table\.} [$inst getName] -> port table]} {
        fail "macro [$inst getName] names no port and table"
        continue
    }
    dict set pairs $port $table $inst
}
set faces {}
foreach port {0 1 2 3 4 5 6 7} {
    if {![dict exists $pairs $port entry] || ![dict exists $pairs $port seq]} { fail "port $port lacks a table"; continue }
    set entry [dict get $pairs $port entry]
    set seq   [dict get $pairs $port seq]
    if {$port % 2} {
        lassign [list $seq $entry 84.0] west east plan_x
    } else {
        lassign [list $entry $seq 44.0] west east plan_x
    }
    set west_box [box_um [$west getBBox]]
    set east_box [box_um [$east getBBox]]
    if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY"} {
        fail "port $port: [$west getName] is [$west getOrient] and [$east getName] is [$east getOrient], not R0 and MY"
    }
    set column_x [expr {$core_x1 + $plan_x * $core_width / 135.0}]
    if {abs([lindex $west_box 0] - $column_x) > 1.0} { fail "port $port: pair starts at x = [lindex $west_box 0], not $column_x" }
    if {[lindex $east_box 0] - [lindex $west_box 2] > 0.1 || [lindex $east_box 0] < [lindex $west_box 2] - 1e-6 || [lindex $east_box 1] != [lindex $west_box 1]} {
        fail "port $port: tables are not back to back"
    }
    if {[$west getPlacementStatus] ni {FIRM LOCKED} || [$east getPlacementStatus] ni {FIRM LOCKED}} { fail "port $port: tables are not fixed" }
    foreach {inst box face} [list $west $west_box west $east $east_box east] {
        set y1 [lindex $box 1]
        if {abs(round(($y1 - $core_y1) / 0.27) * 0.27 - ($y1 - $core_y1)) > 1e-6} { fail "[$inst getName] is off the row grid" }
        lappend faces [list $inst $face $box]
    }
    dict set pairs $port box [list [lindex $west_box 0] [lindex $west_box 1] [lindex $east_box 2] [lindex $east_box 3]]
}
foreach {top bottom} {6 0 7 1} {
    if {abs([lindex [dict get $pairs $top box] 3] - $core_y2) > 0.27} { fail "port $top's pair is not flush with the top" }
}
if {abs([lindex [dict get $pairs 0 box] 1] - $core_y1) > 1e-6} { fail "port 0's pair is not flush with the bottom" }
foreach column {{0 2 4 6} {1 3 5 7}} {
    foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
        set channel [expr {[lindex [dict get $pairs $upper box] 1] - [lindex [dict get $pairs $lower box] 3]}]
        if {$channel < 9.0} { fail [format "channel between ports %d and %d is %.2f um" $lower $upper $channel] }
    }
}

# No pin face has the keep-out or its halo within 20 um in front of it
foreach row $faces {
    lassign $row inst face box
    lassign $box mx1 my1 mx2 my2
    if {$face eq "west"} {
        set view [list [expr {$mx1 - 20.0}] $my1 $mx1 $my2]
    } else {
        set view [list $mx2 $my1 [expr {$mx2 + 20.0}] $my2]
    }
    if {[overlap $view $keepout_halo]} { fail "[$inst getName] faces the keep-out" }
}

# Room for delay cells in front of every pin face, and a spare area beside each
# outstanding-read table
set soft [lmap blockage [$block getBlockages] { if {[$blockage isSoft]} { box_um [$blockage getBBox] } else continue }]
foreach row $faces {
    lassign $row inst face box
    lassign $box mx1 my1 mx2 my2
    set front [expr {$face eq "west" ? [list [expr {$mx1 - 5.0}] $my1 $mx1 $my2] : [list $mx2 $my1 [expr {$mx2 + 5.0}] $my2]}]
    if {![llength [lmap area $soft { if {[overlap $area $front]} { set area } else continue }]]} {
        fail "no room kept in front of [$inst getName]"
    }
}
foreach port {0 1 2 3 4 5 6 7} {
    if {[catch { property $block spare_area_port$port } spare]} { fail "no spare area for port $port"; continue }
    if {![llength [lmap area $soft { if {[same $area $spare]} { set area } else continue }]]} {
        fail "spare area of port $port is not kept free"
    }
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Every flop but the reset synchronizers' is a scan flop on one of 16 chains
set chains {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] || [string match DFFLQN* $master]} { fail "[$inst getName] is a $master, not a scan flop" }
    if {[string match DFFASRHQN* $master] && ![string match {*reset*sync.*} [$inst getName]]} { fail "[$inst getName] has an asynchronous reset" }
    if {![string match SDFH* $master]} continue
    incr scan
    if {[catch { list [property $inst scan_chain] [property $inst scan_position] } place]} { fail "[$inst getName] is on no chain"; continue }
    dict set chains [lindex $place 0] [lindex $place 1] $inst
}
if {$scan != [property $block scan_flops]} { fail "$scan scan flops, [property $block scan_flops] swapped" }
if {[dict size $chains] != 16 || [property $block scan_chains] != 16} { fail "[dict size $chains] chains, not 16" }
set lengths [lmap {chain members} $chains { dict size $members }]
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 4} { fail "chains are not balanced: $lengths" }

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}
set ring [property $block scan_ring_flops]
dict for {chain members} $chains {
    set count [dict size $members]
    for {set position 0} {$position < $count} {incr position} {
        if {![dict exists $members $position]} { fail "chain $chain has no flop at $position"; break }
        set inst [dict get $members $position]
        set root [clock_root $inst]
        set wanted [expr {$chain == 15 && $position < $ring ? "ring_clk" : "core_clk"}]
        if {$root ne $wanted} { fail "chain $chain position $position is on $root, not $wanted" }
        if {![catch { property $inst scan_next } next]} {
            if {$position == $count - 1 || [[dict get $members [expr {$position + 1}]] getName] ne $next} {
                fail "synchronizer stage [$inst getName] is not followed by $next"
            }
        }
    }
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# Signals on M1 to M7; M8 and M9 carry power only
set top [$block getMaxRoutingLayer]
if {$top <= 0 || [[$tech findRoutingLayer $top] getName] ne "M7"} { fail "signal routing is not capped at M7" }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { fail "pin [$bterm getName] is above M7" }
        }
    }
}

puts [format "check_floorplan %s: core %.3f x %.3f um, utilization %.1f %%, %d scan flops on %d chains, %d failures" \
    [file tail $odb] $core_width $core_height $utilization $scan [dict size $chains] $failures]
exit [expr {$failures > 0}]
