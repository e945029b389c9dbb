# ----------------------------------------------------------------------
# eco_scan.tcl  New scan flops stitched into the nearest chain links
# ----------------------------------------------------------------------

# Sourced by eco_map.tcl once the new registers have their clocks

# ----------------------------------------------------------------------
# Chains of the start
# ----------------------------------------------------------------------

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set driver [$driver getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

proc is_repeater {inst} { regexp {^(BUF|INV|HB)[x0-9]} [[$inst getMaster] getName] }

# The next scan stage behind a net, through repeaters: a flop's SI, a latch's D or
# the scan_out port. Each stage comes with the input pin that a new flop in front
# of it takes over, which for the port is the input of its port buffer.
proc scan_stages {net {entry ""} {depth 0}} {
    if {$depth > 20} { error "repeater chain behind [$net getName] is over 20 deep" }
    set stages {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            if {$entry eq ""} { error "[$bterm getName] has no port buffer" }
            lappend stages [list port $bterm $entry]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend stages [list flop $inst $iterm]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend stages [list latch $inst $iterm]
        } elseif {[is_repeater $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend stages {*}[scan_stages $output $iterm [expr {$depth + 1}]] }
        }
    }
    return $stages
}

proc stage_output {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Each chain is a list of stages {kind object pin place clock}, scan_in first
set chain_count [[odb::dbIntProperty_find $block scan_chains] getValue]
set chains {}
set chain_heads {}
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_in\[$chain\] is missing or open" }
    set net [$port getNet]
    set stages {}
    set flops 0
    while {1} {
        set next [scan_stages $net]
        if {[llength $next] != 1} { error "chain $chain reaches [llength $next] scan stages after [$net getName]" }
        lassign [lindex $next 0] kind object pin
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} { error "chain $chain ends at [$object getName]" }
            lappend stages [list port $object $pin [inst_center [$pin getInst]] ""]
            break
        }
        lappend stages [list $kind $object $pin [inst_center $object] [clock_port $object]]
        if {$kind eq "flop"} { incr flops }
        set net [stage_output $object]
        if {$net eq "NULL"} { error "[$object getName] on chain $chain drives no net" }
    }
    set first_pin [lindex $stages 0 2]
    set head [net_driver [$first_pin getNet]]
    dict set chain_heads $chain [expr {$head eq "" ? [lindex $stages 0 3] : [inst_center [$head getInst]]}]
    dict set chains $chain $stages
    dict set chain_lengths $chain $flops
}

# ----------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------

# A new flop goes into the link between two stages of its chain where it adds the
# least scan wire. The link must stay in the flop's clock domain: its next stage is
# on the same clock or is the port, and the stage before it is on the same clock, a
# lockup latch or scan_in. A synchronizer's first stage keeps its second stage
# behind it.
proc is_first_stage {stage} {
    lassign $stage kind object
    expr {$kind eq "flop" && [regexp {_sync\.stage(\[\d+\])?(\$.*)?$} [$object getName]]}
}

# Nearest link of a chain for a flop: {index detour}, or {} without one
proc nearest_link {chain place domain} {
    global chains chain_heads
    set best {}
    set previous ""
    set index 0
    foreach stage [dict get $chains $chain] {
        lassign $stage kind object pin next_place next_clock
        set before [expr {$previous eq "" ? [dict get $chain_heads $chain] : [lindex $previous 3]}]
        set allowed [expr {$kind eq "port" || $next_clock eq $domain}]
        if {$previous ne ""} {
            if {[is_first_stage $previous]} { set allowed 0 }
            if {[lindex $previous 0] eq "flop" && [lindex $previous 4] ne $domain} { set allowed 0 }
        }
        if {$allowed} {
            set detour [expr {[distance $before $place] + [distance $place $next_place] - [distance $before $next_place]}]
            if {$best eq "" || $detour < [lindex $best 1]} { set best [list $index $detour] }
        }
        set previous $stage
        incr index
    }
    return $best
}

# ----------------------------------------------------------------------
# Chain of each new flop
# ----------------------------------------------------------------------

# Chain lengths must stay within four flops of each other, as the stitching leaves
# them. The lowest window [low, low + 4] that holds every new flop gives each chain
# its slots, of which those up to low must be filled. Flops and slots are paired at
# the least total scan wire (Kuhn-Munkres), with the slots that must be filled
# made cheaper by far than any wire. Each flop's cost is its nearest link on the
# chains of the start, so flops that land beside each other are not foreseen.
proc min_cost_assignment {cost} {
    set rows [llength $cost]
    set columns [llength [lindex $cost 0]]
    set infinity 1e30
    for {set j 0} {$j <= $columns} {incr j} { set v($j) 0.0; set p($j) 0; set way($j) 0 }
    for {set i 0} {$i <= $rows} {incr i} { set u($i) 0.0 }
    for {set i 1} {$i <= $rows} {incr i} {
        set p(0) $i
        set j0 0
        for {set j 0} {$j <= $columns} {incr j} { set low($j) $infinity; set used($j) 0 }
        while {1} {
            set used($j0) 1
            set i0 $p($j0)
            set delta $infinity
            set j1 0
            set row [lindex $cost [expr {$i0 - 1}]]
            for {set j 1} {$j <= $columns} {incr j} {
                if {$used($j)} continue
                set reduced [expr {[lindex $row [expr {$j - 1}]] - $u($i0) - $v($j)}]
                if {$reduced < $low($j)} { set low($j) $reduced; set way($j) $j0 }
                if {$low($j) < $delta} { set delta $low($j); set j1 $j }
            }
            for {set j 0} {$j <= $columns} {incr j} {
                if {$used($j)} {
                    set u($p($j)) [expr {$u($p($j)) + $delta}]
                    set v($j) [expr {$v($j) - $delta}]
                } else {
                    set low($j) [expr {$low($j) - $delta}]
                }
            }
            set j0 $j1
            if {$p($j0) == 0} break
        }
        while {$j0} {
            set j1 $way($j0)
            set p($j0) $p($j1)
            set j0 $j1
        }
    }
    set columns_of {}
    for {set j 1} {$j <= $columns} {incr j} {
        if {$p($j)} { dict set columns_of [expr {$p($j) - 1}] [expr {$j - 1}] }
    }
    return [lmap i [lsort -integer [dict keys $columns_of]] { dict get $columns_of $i }]
}

set new_flops {}
foreach inst [lsort [dict keys $clocked]] {
    set flop [dict get $db_cells $inst]
    if {[string match SDFH* [[$flop getMaster] getName]]} { lappend new_flops $inst }
}

set low [expr {[tcl::mathfunc::max {*}[dict values $chain_lengths]] - 4}]
while {1} {
    set room 0
    dict for {chain length} $chain_lengths { incr room [expr {max(0, $low + 4 - $length)}] }
    if {$room >= [llength $new_flops]} break
    incr low
}
set slots {}
dict for {chain length} $chain_lengths {
    for {set length_after [expr {$length + 1}]} {$length_after <= $low + 4} {incr length_after} {
        lappend slots [list $chain [expr {$length_after <= $low}]]
    }
}

set cost {}
foreach inst $new_flops {
    set flop [dict get $db_cells $inst]
    set place [inst_center $flop]
    set domain [clock_port $flop]
    set detours {}
    dict for {chain stages} $chains {
        set link [nearest_link $chain $place $domain]
        dict set detours $chain [expr {$link eq "" ? 1e15 : [lindex $link 1]}]
    }
    lappend cost [lmap slot $slots {
        lassign $slot chain required
        expr {[dict get $detours $chain] - ($required ? 1e12 : 0)}
    }]
}
set chain_of {}
if {[llength $new_flops]} {
    foreach inst $new_flops column [min_cost_assignment $cost] {
        dict set chain_of $inst [lindex $slots $column 0]
    }
}

# ----------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------

set scan_inserted {}
foreach inst $new_flops {
    set flop [dict get $db_cells $inst]
    set place [inst_center $flop]
    set domain [clock_port $flop]
    set chain [dict get $chain_of $inst]
    set link [nearest_link $chain $place $domain]
    if {$link eq ""} { error "no scan link on $domain for $inst on chain $chain" }
    lassign $link index detour
    set stages [dict get $chains $chain]
    lassign [lindex $stages $index] kind object pin

    # The flop takes the link's net on SI, and its QN drives the next stage
    set link_net [$pin getNet]
    $pin disconnect
    [$flop findITerm SI] connect $link_net
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "scan_[string map {\\ ""} [$flop getName]]_qn"]
        [$flop findITerm QN] connect $output
    }
    $pin connect $output

    # Scan enable from the branch of the scan_en tree nearest the flop. The branch of
    # the link's neighbour, which the chain balance can put far off, added up to
    # 98 um to the branches of the register bank's new flops.
    set enable [nearest_copy [list [behind_port_buffer [[$block findBTerm scan_en] getNet]]] $place]
    [$flop findITerm SE] connect $enable

    dict set chains $chain [linsert $stages $index [list flop $flop [$flop findITerm SI] $place $domain]]
    dict incr chain_lengths $chain
    set after [expr {$kind eq "port" ? [[$pin getInst] getName] : [$object getName]}]
    lappend scan_inserted [list $inst $chain $index $after [ord::dbu_to_microns $detour]]
}

# The chains traced again as the stitching stage traces them
source $::env(ECS_ROOT)/flow/scripts/check_scan_chains.tcl
