# ----------------------------------------------------------------------
# handoff.tcl  Abstract, timing and constraint views for chip integration
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

# One corner a session. With several loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
set corner  $::env(HANDOFF_CORNER)
set step    $::env(HANDOFF_STEP)
set handoff $::env(HANDOFF_OUT)
set work    $::env(HANDOFF_WORK)
file mkdir $handoff $work

# Typical views
# The layout stages repair at slow and fast only, so corners.tcl has no TT list
if {$corner eq "typical"} {
    define_corners typical
    foreach vt $thresholds {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*] {
                read_liberty -corner typical $file
            }
        }
    }
    read_liberty -corner typical $platform/lib/NLDM/$macro_master.lib
    read_db $build/6_final.odb
} else {
    load_corner_stage $build/6_final.odb [list $corner]
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The platform's extraction rules hold a single process corner, so the SPEF
# files of the three corners carry the same parasitics.
set spef $handoff/ecs_slice_$corner.spef
if {$step eq "parasitics"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file delete $spef
    write_spef $spef
    if {![file exists $spef]} { error "no parasitics extracted" }
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $handoff/ecs_slice.lef
    }
    exit
}

# Every later step times on the SPEF. On pin loads alone the model's
# clock-to-output arcs come out about 200 ps short.
read_spef $spef

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The mode's SDC is read as sign-off reads it, after the SPEF and with the tree
# built, but on the kit's Liberty. Each at_mean_arrival call is then written out
# as the reference pin it chose at this corner, and the helper's source line is
# dropped. The register nearest the mean differs between corners, so each
# corner has its own SDC.
if {$step in {func shift}} {
    set mode $step
    set flow_sdc $::env(ECS_ROOT)/flow/sdc/$mode.sdc
    set ::ecs_scan_free 0
    set ::clock_tree_built 1
    read_sdc $flow_sdc

    foreach key [lsort [array names ::clock_arrival::chosen]] {
        regexp {^([^,]+),(.*)$} $key -> clock pin
        if {[info exists reference($clock)]} { error "at_mean_arrival chose two registers of $clock" }
        set reference($clock) $pin
        set mean($clock) [mean_clock_arrival $clock]
    }

    set source [open $flow_sdc]
    set lines {}
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} continue
        if {[regexp "^# $mode\\.sdc\\s+(.*)$" $line -> title]} {
            set line "# ${mode}_$corner.sdc  $title, $corner corner"
        }
        if {[regexp {\[at_mean_arrival (\S+)\]} $line -> clock]} {
            if {![info exists reference($clock)]} { error "at_mean_arrival gave $clock no reference pin" }
            lappend lines [format "# %s reaches its registers at a mean of %.1f ps at this corner, and" $clock $mean($clock)]
            lappend lines "# the reference register is the one nearest that mean"
            set line [string map [list "\[at_mean_arrival $clock\]" \
                "\[list -clock $clock -reference_pin \[get_pins {$reference($clock)}\]\]"] $line]
        }
        lappend lines $line
    }
    close $source

    set text [join $lines \n]
    if {[regexp -line {^\s*source\s|at_mean_arrival|mean_clock_arrival|/opt/signoff} $text found]} {
        error "$mode.sdc keeps '$found' after resolution"
    }
    set sink [open $handoff/${mode}_$corner.sdc w]
    puts -nonewline $sink $text
    close $sink
    exit
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# The model is written from the corner's hand-off functional SDC without its
# set_driving_cell lines. write_timing_model keeps a port's driving cell, so the
# clock port's buffer would be counted into every arc (38 ps on clock-to-output
# at SS) and then again by the integrator's own driver.
# The SDC must ask for no arrival while it is read. at_mean_arrival did, and the
# SDC's 4 fF port loads then stayed in each net's reduced model and in the arcs.
set source [open $handoff/func_$corner.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
set model_sdc $work/func_model_$corner.sdc
set sink [open $model_sdc w]
puts $sink [join $lines \n]
close $sink

set ::ecs_scan_free 0
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ecs_slice_$corner -scene $corner $handoff/ecs_slice_$corner.lib

# ----------------------------------------------------------------------
# Earliest arrivals
# ----------------------------------------------------------------------

# write_timing_model writes the latest arrival at each output and has no option
# for the earliest. Both are listed here for each output, clock edge and
# transition, and hold_model.py lowers the model's clock-to-output tables by
# their difference. They are timed as the model is, without derates and port
# loads. The SPEF is read again because the timer keeps each net's reduced
# model from the last arrival search, which a later set_load does not reach.
unset_timing_derate
set_load 0 [all_outputs]
read_spef $spef
worst_slack -min -scene $corner
worst_slack -max -scene $corner

set sink [open $work/arrivals_$corner.txt w]
foreach port [get_ports -filter "direction == output" *] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    array unset arrival
    foreach side {min max} {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
                set key [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] $edge]
                set time [sta::time_sta_ui [$path arrival]]
                if {![info exists arrival($key,$side)]} {
                    set arrival($key,$side) $time
                } else {
                    set arrival($key,$side) [tcl::mathfunc::$side $arrival($key,$side) $time]
                }
            }
            $paths finish
        }
    }
    foreach name [lsort [array names arrival *,max]] {
        set key [string range $name 0 end-4]
        if {![info exists arrival($key,min)]} { error "[get_full_name $port] has no earliest path for $key" }
        puts $sink [join [list [get_full_name $port] {*}$key $arrival($key,max) $arrival($key,min)] \t]
    }
}
close $sink
