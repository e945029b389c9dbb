# ----------------------------------------------------------------------
# eco_leaves.tcl  Clock slew at TT of the leaf nets that the ECO's registers join
# ----------------------------------------------------------------------
#
# The specification's clock slew limit, 60 ps at the register and macro clock
# pins, is judged at TT, a corner that the ECO's repair does not load. This
# session loads TT alone.
#
# LEAF_MODE table, on the start database and its extraction, writes every clock
# net with register or macro sinks and its worst sink slew to LEAF_OUT. The
# patch stage hangs a new register only on a leaf with room under the limit.
#
# LEAF_MODE check, on the mapped database, predicts the worst sink slew of each
# leaf that took a new register: the start's extraction with the new clock pins
# taken off, plus what a placement estimate of the leaf gains when they are put
# back. It writes the leaves to LEAF_OUT and fails when a prediction is over
# LEAF_LIMIT (ps).

source $::env(ECS_ROOT)/flow/scripts/setup.tcl
source $::env(ECS_ROOT)/flow/scripts/corners.tcl
global platform thresholds macro_master

set mode $::env(LEAF_MODE)
set output $::env(LEAF_OUT)
if {$mode ni {table check}} { error "LEAF_MODE must be table or check, not $mode" }

define_corners typ
foreach vt $thresholds {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*] {
            read_liberty -corner typ $file
        }
    }
}
read_liberty -corner typ $platform/lib/NLDM/$macro_master.lib
read_db $::env(LEAF_ODB)
set block [ord::get_db_block]

# Register and macro clock pins of a clock net; buffer inputs inside the tree are
# not judged by the limit
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match "BUF*" [$master getName]]} continue
        lappend sinks $iterm
    }
    return $sinks
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Worst slew (ps, the SDC's unit) over the listed clock pins
proc worst_slew {iterms} {
    set worst 0.0
    set where ""
    foreach iterm $iterms {
        set slew [get_property [get_pins [pin_name $iterm]] slew_max]
        if {$slew > $worst} { set worst $slew; set where [pin_name $iterm] }
    }
    list $worst $where
}

proc timing_setup {} {
    set ::clock_tree_built 1
    read_flow_sdc
    set_propagated_clock [all_clocks]
}

if {$mode eq "table"} {
    read_spef -corner typ $::env(LEAF_SPEF)
    timing_setup
    set sink [open $output.tmp w]
    puts $sink "# Clock nets with register or macro sinks: net, sinks, worst sink slew at TT (ps), worst pin"
    puts $sink "# on [file tail $::env(LEAF_ODB)] with [file tail $::env(LEAF_SPEF)]; written by eco/scripts/eco_leaves.tcl"
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks [leaf_sinks $net]
        if {![llength $sinks]} continue
        lassign [worst_slew $sinks] worst where
        puts $sink [format "%s\t%d\t%.2f\t%s" [$net getName] [llength $sinks] $worst $where]
        incr count
    }
    close $sink
    if {$count == 0} { error "no clock net with register or macro sinks found" }
    file rename -force $output.tmp $output
    puts "eco_leaves: $count leaf nets written to $output"
    exit
}

# ----------------------------------------------------------------------
# Check of the mapped database
# ----------------------------------------------------------------------

set limit $::env(LEAF_LIMIT)

# New registers are the plan's sequential cells
set new_registers {}
set plan [open $::env(ECO_PLAN)]
foreach line [split [read $plan] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "cell"} continue
    set master [lindex $fields 2]
    # The plan names cells as synthesis wrote them, the database escapes brackets
    if {[string match DFF* $master] || [string match SDF* $master]} {
        lappend new_registers [string map {[ \\[ ] \\]} [lindex $fields 1]]
    }
}
close $plan
if {![llength $new_registers]} { error "no new register in $::env(ECO_PLAN)" }

# Leaves that took a new register, and the register's clock pin on each
set joined {}
foreach name $new_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "new register $name is not in $::env(LEAF_ODB)" }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} { error "new register $name has no clock net" }
    dict lappend joined [$net getName] $clock_pin
}

# The placement estimate of every net, first with the new clock pins taken off
# and then, leaf by leaf, with them put back, gives each leaf's gain. The start's
# extraction, which names no new pin, is read last with the pins taken off
# again. Nets that the patch changed are not judged here, so the warnings on
# their pins are silenced.
dict for {name pins} $joined {
    foreach iterm $pins { $iterm disconnect }
}
set_flow_rc
set_clock_rc
estimate_parasitics -placement
timing_setup
set without {}
dict for {name pins} $joined {
    set net [$block findNet $name]
    dict set without $name [lindex [worst_slew [leaf_sinks $net]] 0]
}
set with {}
dict for {name pins} $joined {
    set net [$block findNet $name]
    foreach iterm $pins { $iterm connect $net }
    est::estimate_parasitic_net [sta::find_net $name]
}
dict for {name pins} $joined {
    set net [$block findNet $name]
    dict set with $name [worst_slew [leaf_sinks $net]]
}
dict for {name pins} $joined {
    foreach iterm $pins { $iterm disconnect }
}
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
read_spef -corner typ $::env(LEAF_SPEF)
unsuppress_message STA 1648
unsuppress_message STA 1650
unsuppress_message STA 1651

set rows {}
dict for {name pins} $joined {
    set net [$block findNet $name]
    set frozen_sinks [leaf_sinks $net]
    lassign [worst_slew $frozen_sinks] extracted where
    set estimated_without [dict get $without $name]
    lassign [dict get $with $name] estimated_with where_with
    set predicted [expr {$extracted + $estimated_with - $estimated_without}]
    lappend rows [list $name [llength $frozen_sinks] [llength $pins] $extracted $estimated_without $estimated_with $predicted $where_with]
}

set failed 0
set sink [open $output.tmp w]
puts $sink "# Leaf nets that took a new register, clock slew at TT in ps: the start's extraction without the new pins,"
puts $sink "# the placement estimate without and with them, and the prediction (extraction plus the estimate's gain)"
puts $sink "# against $limit ps; written by eco/scripts/eco_leaves.tcl"
puts $sink [format "%-40s %5s %4s %9s %9s %9s %9s  %s" net sinks new extracted est_off est_on predicted worst_pin]
set worst_row ""
foreach row [lsort -real -decreasing -index 6 $rows] {
    lassign $row name sinks added extracted without with predicted where
    set verdict [expr {$predicted > $limit ? "OVER" : ""}]
    if {$predicted > $limit} { incr failed }
    puts $sink [format "%-40s %5d %4d %9.2f %9.2f %9.2f %9.2f  %s %s" $name $sinks $added $extracted $without $with $predicted $where $verdict]
}
puts $sink [format "# %d leaves, %d new registers, %d over %.1f ps" [dict size $joined] [llength $new_registers] $failed $limit]
close $sink
file rename -force $output.tmp $output
puts "eco_leaves: [dict size $joined] leaves checked, $failed over $limit ps"
if {$failed} { error "$failed leaf nets predicted over $limit ps at TT (see $output)" }
exit
