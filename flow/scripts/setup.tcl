# ----------------------------------------------------------------------
# setup.tcl  Views and settings shared by the layout stages
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(FLOW_BUILD)
set reports  $build/reports
file mkdir $reports

set macro_master fakeregfile_128x64

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# LVT is the primary threshold. SLVT is loaded for timing repair only.
set thresholds {L SL}

proc read_physical_views {} {
    global platform thresholds macro_master
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $thresholds {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/$macro_master.lef
}

# Slow corner only (SS, 0.63 V, 100 C). The macro's view is typical-only, and the SDC derates it.
proc read_timing_views {} {
    global platform thresholds macro_master
    foreach vt $thresholds {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
                read_liberty $file
            }
        }
    }
    read_liberty $platform/lib/NLDM/$macro_master.lib
}

proc set_flow_dont_use {} {
    # Weak and fractional cells stay out as in the platform, and DFFHQx4 because it has
    # no scan twin. Sequential and clock cells stay LVT.
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}]
    set_dont_use [get_lib_cells {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}]
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

proc set_flow_rc {} {
    global platform
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops any analysis of the grid.
    # These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Setup repair reads the functional SDC as sign-off does, with scan_en held at 0.
# Left free, scan_en would be timed to every scan enable pin at the 1 ns period,
# which no mode needs, since it switches only at the 100 MHz shift rate. Hold repair
# after the clock tree reads it with scan_en free (scan_free 1), so that the shift
# paths are repaired too.
proc read_flow_sdc {{scan_free 0}} {
    set ::ecs_scan_free $scan_free
    read_sdc $::env(ECS_ROOT)/flow/sdc/func.sdc
}

proc load_stage {odb} {
    read_timing_views
    read_db $odb
    set_flow_dont_use
}

proc save_stage {odb} {
    write_db $odb.tmp
    file rename -force $odb.tmp $odb
}
