# ----------------------------------------------------------------------
# route_timing.tcl  Timing of the routed design on extracted parasitics
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "5_3_route"}]
load_corner_stage $build/$stage.odb
set corners {slow fast}

# One extraction, read at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $build/$stage.spef
write_spef $build/$stage.spef
if {![file exists $build/$stage.spef]} { error "no parasitics extracted" }
foreach corner $corners { read_spef -corner $corner $build/$stage.spef }

# ----------------------------------------------------------------------
# Timing by mode
# ----------------------------------------------------------------------

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc
set summary {}
foreach corner $corners { lappend summary [timing_line "routed, func" $corner] }
unset_case_analysis [get_ports scan_en]
set ::ecs_scan_free 1
set_false_path -hold -from [get_ports scan_en]
foreach corner $corners {
    lappend summary [format "%-26s %-5s hold WNS %7.1f TNS %9.1f ps" "routed, scan free" $corner \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {input_pin fanout} -format full_clock > $reports/${stage}_hold_paths.txt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {input_pin fanout} -format full_clock > $reports/${stage}_setup_paths.txt

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Slew and capacitance against the Liberty limits, at each corner
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt
set electrical [regexp -all -line {VIOLATED} [read [open $reports/${stage}_electrical.txt]]]

set report [open $reports/${stage}_timing.txt w]
puts $report [join $summary \n]
puts $report [format "%-26s %d" "slew and capacitance pins" $electrical]
close $report
