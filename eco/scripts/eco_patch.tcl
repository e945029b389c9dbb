# ----------------------------------------------------------------------
# eco_patch.tcl  Stale-tag logic patch on the frozen routed database
# ----------------------------------------------------------------------

source $::env(ECS_ROOT)/flow/scripts/setup.tcl
source $::env(ECS_ROOT)/flow/scripts/corners.tcl
source $::env(ECS_ROOT)/eco/scripts/eco_place.tcl
load_corner_stage $::env(ECO_START)
set_routing_layers -signal M2-M7 -clock M4-M7

set db    [ord::get_db]
set block [ord::get_db_block]
set eco_start [clock seconds]
interp recursionlimit {} 20000

proc progress {text} {
    puts [format "%5d s  %s" [expr {[clock seconds] - $::eco_start}] $text]
    flush stdout
}

# ----------------------------------------------------------------------
# Parasitics of the start
# ----------------------------------------------------------------------

# The route's extraction serves every net that the ECO leaves alone, so it must
# belong to the start: one SPEF net for each routed net
set spef_file $::env(ECO_SPEF)
if {![file exists $spef_file]} { error "no SPEF $spef_file" }
set spef_nets [exec grep -c {^\*D_NET} $spef_file]
set routed_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed_nets }
}
if {$spef_nets != $routed_nets} {
    error "$spef_file holds $spef_nets nets, the start database $routed_nets routed nets"
}


# A spare gate serves a new gate only within this distance (um), since a cell
# further off costs more in wire than a new cell beside its loads
set spare_reach [expr {[info exists ::env(ECO_SPARE_REACH)] ? $::env(ECO_SPARE_REACH) : 10.0}]

proc is_sequential {master} {
    expr {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]
          || [string match DLL* $master] || [string match DHL* $master] || [string match fakeregfile* $master]}
}

# A new flop is placed as the scan flop of its drive, as the frozen flow swaps
# every DFFHQN. No spare can serve it, since the spares are DFFHQN.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_L$} $master -> drive]} { return SDFHx${drive}_ASAP7_75t_L }
    return $master
}

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------

# Half-perimeter of every signal net's pins (cell centres and port shapes), in um,
# so that the report shows the wire that the edits add before any route
proc design_hpwl {} {
    global block
    set total 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [inst_center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {[llength $xs] < 2} continue
        set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    expr {$total / double([$block getDbUnitsPerMicron])}
}

remove_fillers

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

# Threshold twins share a footprint, so a swap between them moves no pin
proc footprint {master} {
    regsub {_ASAP7_75t_S?L$} $master {} base
    return $base
}

# Nets whose pins changed, or with a cell that was added, moved or given another
# footprint since the start
proc touched_nets {} {
    global block start_cells start_nets
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} { dict set changed $name 1; continue }
        lassign [dict get $start_cells $name] master location
        if {[$inst getLocation] ne $location || [footprint [[$inst getMaster] getName]] ne [footprint $master]} {
            dict set changed $name 1
        }
    }
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set hit [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$hit} break
            if {[dict exists $changed [[$iterm getInst] getName]]} { set hit 1 }
        }
        if {$hit} { lappend touched $net }
    }
    return $touched
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# An input port reaches the logic through the buffer that the flow put behind it
proc behind_port_buffer {net} {
    if {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} { return $net }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output [[[lindex $loads 0] getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { return [$output getNet] }
    }
    return $net
}

# A new load joins the net of its buffer tree whose driver is nearest, so that the
# loads the patch adds do not all fall on the root driver
array set trees {}
proc buffer_tree {net} {
    global trees
    set name [$net getName]
    if {[info exists trees($name)]} { return $trees($name) }
    set members {}
    set stack [list $net]
    while {[llength $stack]} {
        set member [lindex $stack end]
        set stack [lreplace $stack end end]
        set driver [net_driver $member]
        set center [expr {$driver eq "" ? "" : [inst_center [$driver getInst]]}]
        set delay_cell [expr {$driver ne "" && [string match HB* [[[$driver getInst] getMaster] getName]]}]
        lappend members [list $member $center [load_count $member] $delay_cell]
        foreach iterm [$member getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match HB* $master]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend stack $output }
        }
    }
    set trees($name) $members
}

# The nets that a reference to the database may take: its twin, or every net of its class
proc ref_roots {ref} {
    if {[llength $ref] > 2} { return [class_nets [lindex $ref 2]] }
    list [lindex $ref 1]
}

proc ref_holds {ref member} {
    foreach root [ref_roots $ref] {
        if {[in_tree $member $root]} { return 1 }
    }
    return 0
}

proc in_tree {member net} {
    if {$member eq "NULL"} { return 0 }
    foreach entry [buffer_tree $net] {
        if {[lindex $entry 0] eq $member} { return 1 }
    }
    return 0
}

# A new load taps the nearest net that carries its function: any frozen net of its
# class, or a buffered copy of one. Hold buffers' outputs are left out, since they
# are the delayed copies on hold paths, mostly of the scan path (run E05 hung an ECO
# gate 38 um away on one, which then broke the slew limit), and so are the outputs
# of dead frozen gates that the mapping has reused for other logic, and the nets of
# output ports, whose buffers serve the port's budget (a mapping with them hung
# loads 60 um away on nine chk6_hdr pins).
proc nearest_copy {roots position} {
    global reused_cells
    set best ""
    set members {}
    foreach net $roots { lappend members {*}[buffer_tree $net] }
    foreach member $members {
        lassign $member candidate center loads delay_cell
        if {$delay_cell && [llength $members] > 1} continue
        if {[llength [$candidate getBTerms]] && [llength $members] > 1} continue
        set driver [net_driver $candidate]
        if {$driver ne "" && [dict exists $reused_cells [[$driver getInst] getName]]} continue
        if {$center eq ""} {
            set gap 1e12
        } else {
            set gap [distance $position $center]
        }
        # a crowded net counts as if it were 20 um further off
        if {$loads >= 24} { set gap [expr {$gap + 80000}] }
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $candidate $gap] }
    }
    if {$best eq ""} { return [lindex $roots 0] }
    return [lindex $best 0]
}


# ----------------------------------------------------------------------
# Patch plan
# ----------------------------------------------------------------------

# The plan names frozen logic as in the synthesized netlist, where brackets
# are part of escaped names, and the database escapes them
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc split_pin {target} {
    set slash [string last / $target]
    list [db_name [string range $target 0 [expr {$slash - 1}]]] [string range $target [expr {$slash + 1}] end]
}

proc pin_net {target} {
    global block
    lassign [split_pin $target] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on $name/$pin in the database" }
    return [$iterm getNet]
}

# Driver of a net with buffers passed, as the plan names a source
proc logical_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    error "buffer chain over 64 deep behind [$net getName]"
}

set plan_file $::env(ECO_PLAN)
if {![file exists $plan_file]} { error "no patch plan $plan_file" }
set plan_lines {}
set channel [open $plan_file]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend plan_lines [split $line \t]
}
close $channel

# Outputs first, so that every new net has its driver
set new_driver {}
foreach fields $plan_lines {
    if {[lindex $fields 0] ne "cell"} continue
    lassign $fields -> name master
    set cell [$db findMaster [scan_twin $master]]
    if {$cell eq "NULL"} { error "no master $master for $name" }
    foreach connection [lrange $fields 3 end] {
        regexp {^([^=]+)=([a-z]+):([^:]*):(.*)$} $connection -> pin kind net source
        set mterm [$cell findMTerm $pin]
        if {$mterm eq "NULL"} { error "no pin $pin on $master ($name)" }
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$kind ne "new"} { error "$name/$pin drives a frozen net" }
            dict set new_driver $net [list [db_name $name] $pin]
        }
    }
}

# A frozen source is read from the nearest net of its buffer tree; a register's
# data pin exactly as it is
set plan {}
set clock_reference {}
foreach fields $plan_lines {
    if {[lindex $fields 0] ne "cell"} continue
    lassign $fields -> name master
    set name [db_name $name]
    set inputs {}
    foreach connection [lrange $fields 3 end] {
        regexp {^([^=]+)=([a-z]+):([^:]*):(.*)$} $connection -> pin kind net source
        if {[dict exists $new_driver $net] && [dict get $new_driver $net] eq [list $name $pin]} continue
        if {$pin eq "CLK"} {
            dict set clock_reference $name $source
            continue
        }
        if {$kind eq "new"} {
            if {![dict exists $new_driver $net]} { error "new net $net of $name/$pin has no driver" }
            dict set inputs $pin [list new {*}[dict get $new_driver $net]]
        } elseif {[string match */D $source]} {
            dict set inputs $pin [list exact [pin_net $source]]
        } else {
            dict set inputs $pin [list db [pin_net $source]]
        }
    }
    dict set plan $name [dict create master [scan_twin $master] inputs $inputs position {}]
}

# Rewired pins: a register's data pin, or a select pin that must still read its
# source. The resizer may have swapped like pins since synthesis, so a pin that
# reads another net is looked for among the cell's other inputs.
set rewires {}
foreach fields $plan_lines {
    if {[lindex $fields 0] ne "rewire"} continue
    lassign $fields -> name pin net source
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $name/$pin in the database" }
    if {$source ne ""} {
        set wanted [join [split_pin $source] /]
        if {[$iterm getNet] eq "NULL" || [logical_source [$iterm getNet]] ne $wanted} {
            set iterm ""
            foreach candidate [$inst getITerms] {
                if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} continue
                if {[logical_source [$candidate getNet]] eq $wanted} { set iterm $candidate; break }
            }
            if {$iterm eq ""} { error "no input of $name reads $source in the database" }
            incr swapped_pins
        }
    }
    if {![dict exists $new_driver $net]} { error "rewired net $net has no driver" }
    lappend rewires [list $iterm [dict get $new_driver $net]]
}
if {![info exists swapped_pins]} { set swapped_pins 0 }
set reused_cells {}
progress "plan: [dict size $plan] cells, [llength $rewires] pins rewired ($swapped_pins found on a swapped pin)"

# ----------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------

# A new cell is placed at the mean of the frozen cells it connects to: the
# drivers of the database nets it reads and the pins it feeds. Drivers of wide
# nets such as resets are left out of the mean. The other new cells around it
# count only where fewer than two frozen cells do, since a cell of each entry
# pulled towards the port's shared predecode cells in the first trial (run E20)
# and lengthened both nets of every rewired data pin.
set anchors {}
set neighbours {}
proc add_anchor {inst point} {
    global anchors
    dict lappend anchors $inst $point
}
proc add_neighbours {first second} {
    global neighbours
    dict lappend neighbours $first $second
    dict lappend neighbours $second $first
}
dict for {inst entry} $plan {
    dict for {pin ref} [dict get $entry inputs] {
        if {[lindex $ref 0] eq "new"} { add_neighbours $inst [lindex $ref 1]; continue }
        set net [lindex $ref 1]
        set driver [net_driver $net]
        if {$driver ne "" && [load_count $net] <= 20} { add_anchor $inst [inst_center [$driver getInst]] }
    }
}
foreach rewire $rewires {
    lassign $rewire iterm source
    add_anchor [lindex $source 0] [inst_center [$iterm getInst]]
}

set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set positions {}
proc settle_positions {pinned} {
    global plan anchors neighbours positions
    for {set pass 0} {$pass < 60} {incr pass} {
        dict for {inst entry} $plan {
            if {[dict exists $pinned $inst]} continue
            set points {}
            if {[dict exists $anchors $inst]} { set points [dict get $anchors $inst] }
            if {[llength $points] < 2 && [dict exists $neighbours $inst]} {
                foreach other [dict get $neighbours $inst] {
                    if {[dict exists $positions $other]} { lappend points [dict get $positions $other] }
                }
            }
            if {![llength $points]} continue
            set x 0; set y 0
            foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
            dict set positions $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
settle_positions {}
dict for {inst entry} $plan {
    if {![dict exists $positions $inst]} { dict set positions $inst $middle }
}

# The monitor keep-out and its halo hold no cell, and the channel between them and
# the die's left edge is 10 um wide with no signal routing across the keep-out.
# On run E07 a mean that fell inside the keep-out was legalized into that channel,
# and the copied CRC net there (eco_net_7050) was routed 221 um for about 19 um of
# pin spread, 448 ps of slew at SS. A place in the keep-out, its halo or the channel
# beside it goes to the nearest edge of that region that opens onto the core:
# below, above or right of the keep-out, 1 um clear of the halo.
set halo_property [odb::dbStringProperty_find $block keepout_halo]
if {$halo_property eq "NULL"} { error "the database has no keepout_halo property" }
lassign [lmap value [$halo_property getValue] { ord::microns_to_dbu $value }] halo_x1 halo_y1 halo_x2 halo_y2
set clear [ord::microns_to_dbu 1.0]
set shadow [list [$core xMin] [expr {$halo_y1 - $clear}] [expr {$halo_x2 + $clear}] [expr {$halo_y2 + $clear}]]
proc out_of_shadow {point} {
    global shadow
    lassign $point x y
    lassign $shadow x1 y1 x2 y2
    if {$x >= $x2 || $y <= $y1 || $y >= $y2} { return $point }
    set exits [list [list [expr {$y - $y1}] [list $x $y1]] [list [expr {$y2 - $y}] [list $x $y2]] \
                    [list [expr {$x2 - $x}] [list $x2 $y]]]
    return [lindex [lsort -integer -index 0 $exits] 0 1]
}
proc leave_shadow {} {
    global positions
    set moved 0
    dict for {inst position} $positions {
        set outside [out_of_shadow $position]
        if {$outside ne $position} { dict set positions $inst $outside; incr moved }
    }
    return $moved
}
set shadow_moved [leave_shadow]
progress "places: $shadow_moved moved out of the keep-out and the channel beside it"

progress "clocks"

# ----------------------------------------------------------------------
# Clocks of the new registers
# ----------------------------------------------------------------------

# A new register joins a leaf net that clocks frozen registers from the clock
# gate or clock port of its reference register. The clock slew limit is judged
# at TT on every leaf, and the frozen tree's worst leaf was 54.7 ps against 60
# (sign-off run S12). In run S14 the register bank's new flops, placed among
# their own logic, joined leaves up to 37 um of half-perimeter away and took
# them to 72.4 ps. So a register takes only a leaf whose frozen slew at TT
# (ECO_LEAVES, the start's extraction) is at most ECO_LEAF_ROOM ps, at most
# ECO_LEAF_TAKE registers a leaf, the leaf with the nearest pin (its driver,
# a frozen sink or a register that it took before); and the register then
# moves to within ECO_LEAF_REACH um of that pin, so that the leaf gains a
# short branch and the register's data and output nets take the distance.
# The new logic around the registers is placed again after them.
set leaf_room  [expr {[info exists ::env(ECO_LEAF_ROOM)] ? $::env(ECO_LEAF_ROOM) : 53.0}]
set leaf_take  [expr {[info exists ::env(ECO_LEAF_TAKE)] ? $::env(ECO_LEAF_TAKE) : 4}]
set leaf_reach [ord::microns_to_dbu [expr {[info exists ::env(ECO_LEAF_REACH)] ? $::env(ECO_LEAF_REACH) : 2.0}]]
set leaf_slew {}
set table [open $::env(ECO_LEAVES)]
foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name sinks slew
    if {![string is double -strict $slew]} { error "unparsed line in $::env(ECO_LEAVES): $line" }
    dict set leaf_slew $name $slew
}
close $table
if {![dict size $leaf_slew]} { error "no leaf in $::env(ECO_LEAVES)" }

array set root_of {}
proc clock_root {net} {
    global root_of
    set start [$net getName]
    if {[info exists root_of($start)]} { return $root_of($start) }
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [set root_of($start) [$bterm getName]] }
        set driver [net_driver $net]
        if {$driver eq ""} { return [set root_of($start) ""] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [set root_of($start) [$inst getName]] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [set root_of($start) ""] }
        set net [$input getNet]
    }
    error "clock tree over 64 deep behind $start"
}
# Leaves by root, each with the places of its driver and frozen sinks
set root_leaves {}
set leaf_points {}
set not_leaf {}
foreach inst [$block getInsts] {
    if {![is_sequential [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set leaf [$clock_pin getNet]
    # Spare registers hang their clock pins on a tie net
    if {[$leaf getSigType] ne "CLOCK"} continue
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    set name [$leaf getName]
    if {[dict exists $not_leaf $name]} continue
    if {![dict exists $leaf_points $name]} {
        # A leaf clocks flops only: a net into clock gates, macros or buffers is
        # part of the tree above the leaves (run E24's first map hung 8 registers
        # on the nets into two ports' clock gates)
        foreach iterm [$leaf getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ![string match DFF* $master] && ![string match SDF* $master]} {
                dict set not_leaf $name 1
            }
        }
        if {[dict exists $not_leaf $name]} continue
        if {![dict exists $leaf_slew $name]} { error "leaf $name is not in $::env(ECO_LEAVES)" }
        dict lappend root_leaves [clock_root $leaf] $name
        dict set leaf_points $name [list [inst_center [$driver getInst]]]
    }
    dict lappend leaf_points $name [inst_center $inst]
}
proc toward {from to reach} {
    set gap [distance $from $to]
    if {$gap <= $reach} { return $from }
    lassign $from x1 y1
    lassign $to x2 y2
    set share [expr {double($gap - $reach) / $gap}]
    list [expr {round($x1 + ($x2 - $x1) * $share)}] [expr {round($y1 + ($y2 - $y1) * $share)}]
}
set clocked {}
set leaf_added {}
set leaf_moves {}
set pinned {}
dict for {inst entry} $plan {
    if {![is_sequential [dict get $entry master]]} continue
    if {![dict exists $clock_reference $inst]} { error "new register $inst has no reference register" }
    set source [clock_root [pin_net [dict get $clock_reference $inst]]]
    if {$source eq "" || ![dict exists $root_leaves $source]} { error "no leaf clock net for $inst" }
    set position [dict get $positions $inst]
    set best ""
    foreach leaf [dict get $root_leaves $source] {
        set points [dict get $leaf_points $leaf]
        if {[dict get $leaf_slew $leaf] > $leaf_room} continue
        if {[dict exists $leaf_added $leaf] && [dict get $leaf_added $leaf] >= $leaf_take} continue
        foreach point $points {
            set gap [distance $position $point]
            if {$best eq "" || $gap < [lindex $best 1]} { set best [list $leaf $gap $point] }
        }
    }
    if {$best eq ""} { error "no leaf clock net with room for $inst" }
    lassign $best leaf gap point
    dict incr leaf_added $leaf
    set placed [toward $position $point $leaf_reach]
    dict set positions $inst $placed
    dict set pinned $inst 1
    dict lappend leaf_points $leaf $placed
    dict set clocked $inst $leaf
    dict set leaf_moves $inst [expr {[distance $position $placed] / double([$block getDbUnitsPerMicron])}]
}
settle_positions $pinned
set shadow_moved [expr {$shadow_moved + [leave_shadow]}]
set leaf_moved_total 0.0
dict for {inst moved} $leaf_moves { set leaf_moved_total [expr {$leaf_moved_total + $moved}] }
progress [format "clocks: %d registers on %d leaves, moved %.0f um in all towards them" \
    [dict size $clocked] [dict size $leaf_added] $leaf_moved_total]

progress "spares"

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# A spare is free while its inputs hang on its port's tie net
set spare_groups {}
set spare_areas {}
for {set port 0} {$port < 8} {incr port} {
    lassign [[odb::dbStringProperty_find $block spare_area_port$port] getValue] x1 y1 x2 y2
    dict set spare_areas $port [list [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]] [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]]
    set tie_net [$block findNet spare_port${port}_low]
    foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![$inst isDoNotTouch]} continue
        dict set spare_groups $port [[$inst getMaster] getName] [$inst getName] 1
    }
}


# ----------------------------------------------------------------------

# Cells nearest a spare area take its spares first
set order {}
dict for {inst entry} $plan {
    set position [dict get $positions $inst]
    set best ""
    dict for {port center} $spare_areas {
        set gap [distance $position $center]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $port $gap] }
    }
    lappend order [list $inst {*}$best]
}
set reach [ord::microns_to_dbu $spare_reach]
set spare_of {}
foreach item [lsort -integer -index 2 $order] {
    lassign $item inst port
    set master [dict get $plan $inst master]
    if {![dict exists $spare_groups $port $master]} continue
    set position [dict get $positions $inst]
    set best ""
    foreach spare [dict keys [dict get $spare_groups $port $master]] {
        set gap [distance $position [inst_center [$block findInst $spare]]]
        if {$gap <= $reach && ($best eq "" || $gap < [lindex $best 1])} { set best [list $spare $gap] }
    }
    if {$best eq ""} continue
    dict set spare_of $inst [lindex $best 0]
    dict unset spare_groups $port $master [lindex $best 0]
}

progress "mapping: [dict size $spare_of] onto spares, [expr {[dict size $plan] - [dict size $spare_of]}] new"

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

set start_hpwl [design_hpwl]
progress [format "start: %.0f um of half-perimeter wire" $start_hpwl]

global_route -start_incremental

# Cells: a spare is taken off its tie net and out of dont_touch, a new cell is
# placed where the plan puts it, under the plan's name
set sweep {}
set db_cells {}
set added_cells {}
dict for {inst entry} $plan {
    set master [dict get $entry master]
    if {[dict exists $spare_of $inst]} {
        set cell [$block findInst [dict get $spare_of $inst]]
        $cell setDoNotTouch 0
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { $iterm disconnect }
        }
    } else {
        if {[$block findInst $inst] ne "NULL"} { error "instance $inst is already in the database" }
        set cell [odb::dbInst_create $block [$db findMaster $master] $inst]
        if {$cell eq "NULL"} { error "cannot create $inst" }
        lassign [dict get $positions $inst] x y
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y - [[$cell getMaster] getHeight] / 2}]
        $cell setPlacementStatus PLACED
        dict set added_cells [$cell getName] 1
    }
    dict set db_cells $inst $cell
}

# Nets of the new cells' outputs, under the plan's names
set plan_nets {}
dict for {net driver} $new_driver { dict set plan_nets $driver [db_name $net] }
proc ref_net {ref {position ""}} {
    global block db_cells plan_nets
    switch [lindex $ref 0] {
        exact { return [lindex $ref 1] }
        db {
            if {$position eq ""} { return [lindex $ref 1] }
            return [nearest_copy [ref_roots $ref] $position]
        }
    }
    lassign $ref kind inst pin
    set iterm [[dict get $db_cells $inst] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    set name [dict get $plan_nets [list $inst $pin]]
    if {[$block findNet $name] ne "NULL"} { error "net $name is already in the database" }
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
    return $net
}
dict for {inst entry} $plan {
    set cell [dict get $db_cells $inst]
    set position [inst_center $cell]
    dict for {pin ref} [dict get $entry inputs] { [$cell findITerm $pin] connect [ref_net $ref $position] }
}

# Rewired pins move to the patch's nets
foreach rewire $rewires {
    lassign $rewire iterm source
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} { lappend sweep [$old getName] }
    $iterm connect [ref_net [list new {*}$source]]
}

progress "clocks"

# Each new register joins the leaf chosen for it with its place
dict for {inst leaf} $clocked {
    set clock_pin [[dict get $db_cells $inst] findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
    $clock_pin connect [$block findNet $leaf]
}

progress "scan"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

source $::env(ECS_ROOT)/eco/scripts/eco_scan.tcl

progress "sweep"

# ----------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------

# Frozen gates that drive nothing any more are removed, back through their inputs.
# Registers, macros, spares and ports stay.
set removed_cells {}
while {[llength $sweep]} {
    set name [lindex $sweep end]
    set sweep [lrange $sweep 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [load_count $net]} continue
    set driver [net_driver $net]
    if {$driver eq ""} {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_sequential $master] || [$inst isBlock] || [string match spare_port* [$inst getName]]
        || [dict exists $added_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend sweep [[$iterm getNet] getName] }
    }
    dict lappend removed_cells $master [$inst getName]
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

progress "legalization"

# ----------------------------------------------------------------------
# Legalization of the new cells
# ----------------------------------------------------------------------

# Every cell of the start is locked, spares in use too, so that only new cells move.
# A new cell that abuts a routed one can leave the neighbour's pin with no access
# point (DRT-1231 in the frozen design's repair round), so each keeps a site clear
# on both sides.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
    } else {
        dpl::set_padding_inst $inst 1 1
    }
}
legalize_outside_channel
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 2] }
}
check_placement

set added_use {}
foreach name [dict keys $added_cells] { dict incr added_use [[[$block findInst $name] getMaster] getName] }

progress "repair"

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

source $::env(ECS_ROOT)/eco/scripts/eco_repair.tcl

progress "reroute"

# ----------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------

# Frozen cells move only where the repair resized them. A touched net's wire is
# destroyed, so that both routers take it up afresh.
set moved_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $start_cells $name] 1]} {
        dict set moved_cells $name 1
    }
}
#
# Every signal net on a cell whose pin was rewired is taken up too. In run E21,
# which routed only the touched nets, the detailed route stopped three times on
# DRT-1231 in its second rip-up iteration, on pins left with their frozen wires:
# the SE pin of a rewired age flop and the SE and D pins of flops beside new
# cells. Clock nets keep their wires, as the clock tree is kept.
set reroute {}
set taken {}
foreach net [touched_nets] { dict set taken [$net getName] $net }
foreach rewire $rewires {
    lassign $rewire iterm source
    foreach other [[$iterm getInst] getITerms] {
        set net [$other getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [[$other getMTerm] getName] in {CLK rclk wclk}} continue
        dict set taken [$net getName] $net
    }
}
dict for {name net} $taken {
    lappend reroute $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion
set final_hpwl [design_hpwl]

# New cells, the repair's included, in the channel beside the keep-out
set shadow_left [cells_in_channel $start_cells]

progress "report"

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set spare_use {}
dict for {inst spare} $spare_of { dict incr spare_use [dict get $plan $inst master] }
set removed_count 0
dict for {master names} $removed_cells { incr removed_count [llength $names] }
set repair_count 0
dict for {master count} $repair_added { incr repair_count $count }
set resized_frozen 0
dict for {name frozen} $repair_resized { incr resized_frozen $frozen }

# The frozen count leaves out the fillers, which are placed again after routing
set frozen_count 0
dict for {name entry} $start_cells {
    if {![string match FILLER* [lindex $entry 0]]} { incr frozen_count }
}
set displaced [expr {[dict size $moved_cells] + $removed_count}]

set peak "unknown"
if {![catch {open /proc/self/status} status]} {
    regexp -line {^VmHWM:\s+(\d+)\s+kB} [read $status] -> peak
    close $status
    set peak [format "%.1f GB" [expr {$peak / 1048576.0}]]
}

set rewired_frozen 0
foreach rewire $rewires { incr rewired_frozen }
set report [open $reports/eco_patch.txt w]
puts $report [format "%-36s %s" "start database" $::env(ECO_START)]
puts $report [format "%-36s %s" "start extraction" $spef_file]
puts $report [format "%-36s %s" "patch plan" $plan_file]
puts $report ""
puts $report "Timing before and after the repair, on the start's extraction for untouched"
puts $report "nets and placement estimates for the $estimated nets that the patch touched"
puts $report [join $repair_summary \n]
puts $report ""
puts $report [format "%-36s %d" "patch cells" [dict size $plan]]
puts $report [format "%-36s %d" "frozen pins rewired" $rewired_frozen]
puts $report [format "%-36s %d" "  found on a swapped pin" $swapped_pins]
puts $report [format "%-36s %d" "mapped to spares" [dict size $spare_of]]
dict for {master count} [lsort -stride 2 $spare_use] { puts $report [format "  %-34s %d" $master $count] }
puts $report [format "%-36s %d" "cells added by the patch" [dict size $added_cells]]
dict for {master count} [lsort -stride 2 $added_use] { puts $report [format "  %-34s %d" $master $count] }
puts $report [format "%-36s %d" "cells added by the repair" $repair_count]
dict for {master count} [lsort -stride 2 $repair_added] { puts $report [format "  %-34s %d" $master $count] }
puts $report [format "%-36s %d" "cells added" [expr {[dict size $added_cells] + $repair_count}]]
puts $report [format "%-36s %d" "cells removed" $removed_count]
dict for {master names} [lsort -stride 2 $removed_cells] { puts $report [format "  %-34s %d" $master [llength $names]] }
puts $report [format "%-36s %d" "frozen cells resized by the repair" $resized_frozen]
puts $report [format "%-36s %d" "patch cells resized by the repair" [expr {[dict size $repair_resized] - $resized_frozen}]]
puts $report [format "%-36s %d" "added cells moved in legalization" [dict get $repair_moved added]]
puts $report [format "%-36s %d" "resized frozen cells moved" [dict get $repair_moved frozen]]
puts $report [format "%-36s %d" "resized patch cells moved" [dict get $repair_moved mapped]]
puts $report [format "%-36s %d" "places moved out of the keep-out" $shadow_moved]
puts $report [format "%-36s %d" "new cells in the keep-out channel" $shadow_left]
puts $report [format "%-36s %d" "frozen instances, fillers aside" $frozen_count]
puts $report [format "%-36s %d" "frozen instances moved" [dict size $moved_cells]]
puts $report [format "%-36s %.3f %%" "share moved" [expr {100.0 * [dict size $moved_cells] / $frozen_count}]]
puts $report [format "%-36s %.3f %%" "share moved or removed" [expr {100.0 * $displaced / $frozen_count}]]
puts $report [format "%-36s %d" "nets rerouted" [llength $reroute]]
puts $report [format "%-36s %.0f um" "half-perimeter wire, start" $start_hpwl]
puts $report [format "%-36s %.0f um (%+.1f %%)" "half-perimeter wire, patched" $final_hpwl \
    [expr {100.0 * ($final_hpwl - $start_hpwl) / $start_hpwl}]]
puts $report [format "%-36s %d s" "whole stage" [expr {[clock seconds] - $eco_start}]]
puts $report [format "%-36s %s" "peak memory" $peak]
puts $report ""
puts $report "Scan chains after the insertion"
puts $report "chain  flops  latches  domain changes  unloads"
puts $report [join $::scan_check_summary \n]
puts $report ""
puts $report [format "new registers on leaf clock nets: %d on %d leaves (frozen slew at TT at most %.1f ps, at most %d a leaf)" \
    [dict size $clocked] [dict size $leaf_added] $leaf_room $leaf_take]
puts $report [format "moved towards their leaves: %.1f um in all (to within %.1f um of a leaf pin)" \
    $leaf_moved_total [expr {$leaf_reach / double([$block getDbUnitsPerMicron])}]]
puts $report ""
puts $report "new registers, leaf clock net and its frozen slew at TT, move towards the leaf, chain, position and the stage after it, added scan wire"
foreach entry [lsort -index 0 $scan_inserted] {
    lassign $entry name chain position after detour
    set leaf [dict get $clocked $name]
    puts $report [format "  %-50s %-34s %5.1f ps %5.1f um %2d %4d  %-50s %6.1f um" $name $leaf [dict get $leaf_slew $leaf] \
        [dict get $leaf_moves $name] $chain $position $after $detour]
}
close $report

save_stage $::env(ECO_MAP_OUT)
