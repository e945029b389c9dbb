# ----------------------------------------------------------------------
# scan.tcl  Swap every flop for its scan twin
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $build/2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of the same
# drive, with D, CLK and QN on their nets and SE on scan_en. The reset synchronizers'
# DFFASRHQN have no scan twin and stay as they are.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} $master -> drive]} {
        if {[[$inst getMaster] isSequential]} { dict incr kept $master }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    lappend swapped $twin
}

# ----------------------------------------------------------------------
# Scan inputs until the chains are stitched
# ----------------------------------------------------------------------

# Each scan input takes its own flop's output for now, so every pin is driven and loads
# its driver about as its chain will. A synchronizer's first stage feeds only its own
# second stage, here as on the chain, and takes its scan input from that second stage.
set pairs 0
foreach first $swapped {
    set name [$first getName]
    if {![regexp {^(.*_sync\.)stage(\[\d+\])?(\$.*)?$} $name -> prefix bit]} continue
    set second ""
    foreach inst $swapped {
        if {[string match "${prefix}sync_out${bit}*" [$inst getName]]} { set second $inst; break }
    }
    if {$second eq ""} { error "synchronizer stage $name has no second stage" }
    [$second findITerm SI] connect [[$first findITerm QN] getNet]
    [$first findITerm SI] connect [[$second findITerm QN] getNet]
    odb::dbStringProperty_create $first scan_next [$second getName]
    incr pairs
}
foreach inst $swapped {
    set input [$inst findITerm SI]
    if {[$input getNet] eq "NULL"} { $input connect [[$inst findITerm QN] getNet] }
}

odb::dbIntProperty_create $block scan_flops [llength $swapped]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $reports/2_2_scan.txt w]
puts $report [format "%-36s %6d" "scan flops" [llength $swapped]]
puts $report [format "%-36s %6d" "synchronizer pairs" $pairs]
dict for {master count} $kept {
    puts $report [format "%-36s %6d" "kept $master" $count]
}
close $report

save_stage $build/2_2_scan.odb
