# ----------------------------------------------------------------------
# scan_stitch.tcl  Stitch the 16 scan chains of the plan
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $build/3_2_place.odb
set_flow_rc
set_routing_layers -signal M2-M7 -clock M4-M7

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc property {object name} {
    set found [odb::dbIntProperty_find $object $name]
    if {$found eq "NULL"} { error "no property $name on [$object getName]" }
    return [$found getValue]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists" }
    return $net
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc place_near {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------

# The plan of global placement: chain and position on every scan flop, chain 15
# beginning with the ring_clk flops
set chain_count [property $block scan_chains]
set ring_flops  [property $block scan_ring_flops]
set chains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set chains [property $inst scan_chain] [property $inst scan_position] $inst
}
if {[dict size $chains] != $chain_count} { error "plan has [dict size $chains] chains, not $chain_count" }

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# scan_out is tied low in the RTL behind a port buffer. That buffer is kept and takes
# the chain's end instead, and each scan_in gets a buffer of its own at the pin.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set tie_nets {}
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [[$port getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer"
    }
    dict set tie_nets [[[$driver findITerm A] getNet] getName] 1
    dict set tails $chain [$driver findITerm A]

    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[llength [[$port getNet] getITerms]]} { error "scan_in\[$chain\] already has loads" }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect [$port getNet]
    set head [new_net scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $head
    place_near $buffer {*}[center [lindex [$port getBPins] 0]]
    dict set heads $chain $head
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# SDFH has only QN, so each flop hands its scan input on inverted, and a chain
# unloads the complement of every odd-numbered stage. The test patterns allow for it.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set ring_clock [[$block findBTerm ring_clk] getNet]
set latches 0
dict for {chain members} $chains {
    set net [dict get $heads $chain]
    set count [dict size $members]
    for {set position 0} {$position < $count} {incr position} {
        if {![dict exists $members $position]} { error "chain $chain has no flop at $position" }
        set inst [dict get $members $position]

        # The ring flops shift on ring_clk ahead of the core flops. The lockup latch,
        # open while ring_clk is low, holds the last ring bit for half a cycle, so the
        # first core flop cannot take it early whatever the skew between the trees.
        if {$chain == $chain_count - 1 && $position == $ring_flops} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_latch_$chain]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect $ring_clock
            set net [new_net scan_lockup_$chain]
            [$latch findITerm Q] connect $net
            lassign [center [dict get $members [expr {$position - 1}]]] x1 y1
            lassign [center $inst] x2 y2
            place_near $latch [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
            incr latches
        }

        reconnect [$inst findITerm SI] $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [new_net scan_[string map {\\ ""} [$inst getName]]_qn]
            $output connect $net
        }
    }
    reconnect [dict get $tails $chain] $net
}

# The tie cell goes once the ports no longer use it
dict for {name -} $tie_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] != 1} continue
    set tie [[lindex [$net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# scan_en and the chains switch in shift mode only, so they are repaired for slew and
# load with scan_en free. Setup repair then reads the functional mode again.
read_flow_sdc 1
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# The chains are traced again through the buffers that repair added
source [file dirname [info script]]/check_scan_chains.tcl

read_flow_sdc
estimate_parasitics -placement
set setup_slack [worst_slack -max]
set setup_tns [total_negative_slack -max]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $reports/3_3_scan_chains.txt w]
puts $report "chain  flops  latches  domain changes  unloads"
puts $report [join $::scan_check_summary \n]
puts $report ""
puts $report [format "%-24s %d" "lockup latches" $latches]
puts $report [format "%-24s %d" "scan_en loads" [llength [[[$block findBTerm scan_en] getNet] getITerms]]]
puts $report [format "%-24s WNS %8.1f ps  TNS %11.1f ps" "setup after stitching" $setup_slack $setup_tns]
close $report

save_stage $build/3_3_stitch.odb
