# ----------------------------------------------------------------------
# global_place.tcl  Global placement and the scan chain plan
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $build/2_3_pdn.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# Routability-driven only. The timing-driven mode rebuffers every driver at each of its
# reweights, and on this netlist (87,000 cells) its first reweight had done 30% of them
# after 7 minutes at 8 threads, even with scan_en taken off the scan flops. Timing is
# repaired in the next stage instead.
global_placement -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Legal positions, so that the checks of this stage see every cell on a row and out of
# the keep-out
detailed_placement

# ----------------------------------------------------------------------
# Scan chain plan
# ----------------------------------------------------------------------

# The clock port that a register's clock pin comes from, through clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set net [[$driver findITerm CLK] getNet]
    }
    error "no clock port reaches [$inst getName]"
}

# 16 chains balanced to one flop. Chain 15 begins with every ring_clk flop, ahead of a
# lockup latch, and is filled up with core_clk flops. The core flops are cut by x into
# 16 strips, chain 0 in the west. Each chain runs north through the west half of its
# strip and back south through the east half, so both of its ends are on the south edge.
set core {}
set ring {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    switch [clock_root $inst] {
        core_clk { lappend core $row }
        ring_clk { lappend ring $row }
        default  { error "[$inst getName] is on neither clock" }
    }
}
set total [expr {[llength $core] + [llength $ring]}]
set core [lsort -real -index 1 $core]

set chains {}
set start 0
for {set chain 0} {$chain < 16} {incr chain} {
    set length [expr {($total * ($chain + 1)) / 16 - ($total * $chain) / 16}]
    if {$chain == 15} { set length [expr {$length - [llength $ring]}] }
    set strip [lrange $core $start [expr {$start + $length - 1}]]
    incr start $length
    set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
    set north {}
    set south {}
    foreach row $strip {
        if {[lindex $row 1] < $middle} { lappend north $row } else { lappend south $row }
    }
    set order [concat [lsort -real -index 2 $north] [lsort -real -decreasing -index 2 $south]]
    if {$chain == 15} { set order [concat [lsort -real -index 1 $ring] $order] }
    dict set chains $chain [lmap row $order { lindex $row 0 }]
}

# A synchronizer's first stage is followed by its own second stage
set names {}
dict for {chain members} $chains {
    foreach inst $members { dict set names [$inst getName] $chain }
}
foreach inst [concat {*}[dict values $chains]] {
    set property [odb::dbStringProperty_find $inst scan_next]
    if {$property eq "NULL"} continue
    set second [$block findInst [$property getValue]]
    set from [dict get $names [$second getName]]
    set members [dict get $chains $from]
    set members [lreplace $members [lsearch -exact $members $second] [lsearch -exact $members $second]]
    dict set chains $from $members
    set chain [dict get $names [$inst getName]]
    set members [dict get $chains $chain]
    dict set chains $chain [linsert $members [expr {[lsearch -exact $members $inst] + 1}] $second]
    dict set names [$second getName] $chain
}

dict for {chain members} $chains {
    set position 0
    foreach inst $members {
        odb::dbIntProperty_create $inst scan_chain $chain
        odb::dbIntProperty_create $inst scan_position $position
        incr position
    }
}
odb::dbIntProperty_create $block scan_chains 16
odb::dbIntProperty_create $block scan_ring_flops [llength $ring]

set report [open $reports/3_1_scan_chains.txt w]
puts $report "chain  flops  first                            last"
dict for {chain members} $chains {
    puts $report [format "%5d  %5d  %-32s %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts $report "chain 15 starts with [llength $ring] ring_clk flops, then a lockup latch"
close $report

save_stage $build/3_1_gpl.odb
