# ----------------------------------------------------------------------
# handoff.tcl  Abstract and timing views for chip integration
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

# One corner a session. With several loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top.
set corner  $::env(HANDOFF_CORNER)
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $handoff/ecs_slice_$corner.spef
file delete $spef
write_spef $spef
if {![file exists $spef]} { error "no parasitics extracted" }

# extract_parasitics does not annotate the timer. Without the SPEF read back the
# model is timed on pin loads alone, and its clock-to-output arcs are about 200 ps short.
read_spef $spef

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# The model is written from the handed-off functional SDC without its
# set_driving_cell lines. write_timing_model keeps a port's driving cell, so the
# clock port's buffer would be counted into every arc (38 ps on clock-to-output
# at SS) and then again by the integrator's own driver.
set source [open $handoff/func.sdc]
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
# Abstract
# ----------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/ecs_slice.lef
}
