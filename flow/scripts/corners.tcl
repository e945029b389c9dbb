# ----------------------------------------------------------------------
# corners.tcl  Slow and fast corner views for repair
# ----------------------------------------------------------------------

# Slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 0 C. The macro has a
# typical view only, read at both, and the SDC derates it.
proc read_corner_views {{corners {slow fast}}} {
    global platform thresholds macro_master
    define_corners {*}$corners
    foreach corner $corners {
        set process [dict get {slow SS fast FF} $corner]
        foreach vt $thresholds {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*] {
                    read_liberty -corner $corner $file
                }
            }
        }
        read_liberty -corner $corner $platform/lib/NLDM/$macro_master.lib
    }
}

proc load_corner_stage {odb {corners {slow fast}}} {
    read_corner_views $corners
    read_db $odb
    set_flow_dont_use
}

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's much more resistive default
proc set_clock_rc {} {
    set_wire_rc -clock -layer M5
}

proc timing_line {stage corner} {
    format "%-26s %-5s setup WNS %7.1f TNS %9.1f   hold WNS %7.1f TNS %9.1f ps" $stage $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]
}
