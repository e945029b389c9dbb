# ----------------------------------------------------------------------
# check_views.tcl  Database facts and port timing for the view check
# ----------------------------------------------------------------------

# VIEWS_MODE database writes the outline, pins, signal nets and cells of
# VIEWS_ODB. VIEWS_MODE timing times the ports listed in VIEWS_REQUEST at one
# corner, on the database with that corner's hand-off SPEF.

set mode   $::env(VIEWS_MODE)
set odb    $::env(VIEWS_ODB)
set output $::env(VIEWS_OUTPUT)

# ----------------------------------------------------------------------
# Database facts
# ----------------------------------------------------------------------

if {$mode eq "database"} {
    read_db $odb
    set block [ord::get_db_block]
    set sink [open $output.tmp w]

    set die [$block getDieArea]
    puts $sink [join [list size [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]

    foreach bterm [$block getBTerms] {
        set boxes 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $sink [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
                incr boxes
            }
        }
        if {!$boxes} { puts $sink [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] -] \t] }
    }

    # Nets without wiring have nothing to extract
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        puts $sink [join [list net [$net getName] [expr {[$net getWire] ne "NULL"}]] \t]
    }

    # Cells with a signal pin, which leaves out fillers, taps and decaps
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                dict incr cells [$master getName]
                break
            }
        }
    }
    dict for {name count} $cells { puts $sink [join [list cell $name $count] \t] }

    close $sink
    file rename -force $output.tmp $output
    exit
}

# ----------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------

set corner  $::env(VIEWS_CORNER)
set views   $::env(VIEWS_FOLDER)
set request $::env(VIEWS_REQUEST)
set platform $::env(FLOW_HOME)/platforms/asap7

define_corners $corner
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*] {
            read_liberty -corner $corner $file
        }
    }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $odb
read_spef -corner $corner $views/ecs_slice_$corner.spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Clocks, mode and exceptions of the hand-off SDC. VIEWS_SDC is that SDC
# without the port delays, loads, drivers, derates and uncertainty, which the
# model leaves to the integrator. Each port is timed from or to a delay of 0.
set ::ecs_scan_free 0
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set sink [open $output.tmp w]
proc record {args} { puts $::sink [join $args \t] }

proc slack_of {paths} {
    if {![llength $paths]} { return "" }
    expr {[get_property [lindex $paths 0] slack]}
}

proc start_of {paths} {
    if {![llength $paths]} { return "" }
    get_full_name [get_property [lindex $paths 0] startpoint]
}

proc end_of {paths} {
    if {![llength $paths]} { return "" }
    get_full_name [get_property [lindex $paths 0] endpoint]
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# A request line holds the kind (input or output), group, clock, the ports picked from the model and all ports of the group. The picked ports and the
# group's worst port for each check and edge are each timed alone.
set source [open $request]
set lines [split [string trim [read $source]] \n]
close $source

proc input_paths {from clock side} {
    find_timing_paths {*}$from -to [get_clocks $clock] -path_delay $side -group_path_count 1
}

proc output_paths {to clock side} {
    find_timing_paths -rise_from [get_clocks $clock] {*}$to -path_delay $side -group_path_count 1
}

set loaded {}
foreach line $lines {
    lassign [split $line \t] kind group clock names members
    set ports [get_ports $members]
    set period [get_property [get_clocks $clock] period]

    if {$kind eq "input"} {
        set_input_delay 0 -clock $clock $ports
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set worst [start_of [input_paths [list -${edge}_from $ports] $clock $side]]
                record worst $group $clock $check $edge $worst
                if {$worst ne "" && $worst ni $names} { lappend names $worst }
            }
        }
        foreach name $names {
            foreach edge {rise fall} {
                set from [list -${edge}_from [get_ports $name]]
                set paths [input_paths $from $clock max]
                if {[llength $paths]} { record arc $name $clock setup $edge [expr {$period - [slack_of $paths]}] [end_of $paths] }
                set paths [input_paths $from $clock min]
                if {[llength $paths]} { record arc $name $clock hold $edge [expr {-[slack_of $paths]}] [end_of $paths] }
            }
        }
        unset_input_delay -clock $clock $ports
    } else {
        set_output_delay 0 -clock $clock $ports
        foreach edge {rise fall} {
            foreach {check side} {output max earliest min} {
                set worst [end_of [output_paths [list -${edge}_to $ports] $clock $side]]
                record worst $group $clock $check $edge $worst
                if {$worst ne "" && $worst ni $names} { lappend names $worst }
            }
        }
        lappend loaded $clock $members $names

        # Latest arrival, as the model's arc, and the earliest
        foreach name $names {
            foreach edge {rise fall} {
                set to [list -${edge}_to [get_ports $name]]
                set paths [output_paths $to $clock max]
                if {[llength $paths]} { record arc $name $clock output $edge [expr {$period - [slack_of $paths]}] [start_of $paths] }
                set paths [output_paths $to $clock min]
                if {[llength $paths]} { record arc $name $clock earliest $edge [slack_of $paths] [start_of $paths] }
            }
        }
        unset_output_delay -clock $clock $ports
    }
}

# ----------------------------------------------------------------------
# Outputs at the SDC's load
# ----------------------------------------------------------------------

# The SPEF is read again because the timer keeps each net's reduced model from
# the last arrival search, which a later set_load does not reach.
if {$::env(VIEWS_LOAD) ne ""} {
    set_load $::env(VIEWS_LOAD) [all_outputs]
    read_spef -corner $corner $views/ecs_slice_$corner.spef
    foreach {clock members names} $loaded {
        set ports [get_ports $members]
        set period [get_property [get_clocks $clock] period]
        set_output_delay 0 -clock $clock $ports
        foreach name $names {
            foreach edge {rise fall} {
                set paths [output_paths [list -${edge}_to [get_ports $name]] $clock max]
                if {[llength $paths]} { record arc $name $clock loaded $edge [expr {$period - [slack_of $paths]}] [start_of $paths] }
            }
        }
        unset_output_delay -clock $clock $ports
    }
}

close $sink
file rename -force $output.tmp $output
