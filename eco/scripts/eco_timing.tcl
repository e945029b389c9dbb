# ----------------------------------------------------------------------
# eco_timing.tcl  Timing of a database on estimated parasitics
# ----------------------------------------------------------------------

source $::env(ECS_ROOT)/flow/scripts/setup.tcl
source $::env(ECS_ROOT)/flow/scripts/corners.tcl
set odb  [expr {[info exists ::env(ECO_TIMING_ODB)] ? $::env(ECO_TIMING_ODB) : "$build/5_1_eco_map.odb"}]
set name [expr {[info exists ::env(ECO_TIMING_NAME)] ? $::env(ECO_TIMING_NAME) : "eco_map"}]
load_corner_stage $odb

# The netlist for the logic comparison with the patched synthesis
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/${name}.v

set_flow_rc
set_clock_rc
set corners {slow fast}

# Every net is estimated from placement, routed or not, so that the start and the
# edited database are timed alike
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc

# ----------------------------------------------------------------------
# Timing by mode
# ----------------------------------------------------------------------

set summary {}
foreach corner $corners { lappend summary [timing_line "$name, func" $corner] }
unset_case_analysis [get_ports scan_en]
set ::ecs_scan_free 1
set_false_path -hold -from [get_ports scan_en]
foreach corner $corners {
    lappend summary [format "%-26s %-5s hold WNS %7.1f TNS %9.1f ps" "$name, scan free" $corner \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {input_pin fanout} -format full_clock > $reports/${name}_hold_paths.txt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {input_pin fanout} -format full_clock > $reports/${name}_setup_paths.txt

# Registers that no clock reaches, spares in waiting aside
set clocked {}
foreach inst [all_registers -edge_triggered -clock [all_clocks]] { dict set clocked [get_full_name $inst] 1 }
set unclocked {}
set registers 0
foreach inst [all_registers -edge_triggered] {
    set inst_name [get_full_name $inst]
    if {[string match spare_port* $inst_name]} continue
    incr registers
    if {![dict exists $clocked $inst_name]} { lappend unclocked $inst_name }
}

set report [open $reports/${name}_timing.txt w]
puts $report "database $odb, parasitics estimated from placement"
puts $report [join $summary \n]
puts $report [format "%-26s %d of %d" "registers without a clock" [llength $unclocked] $registers]
foreach inst_name [lrange $unclocked 0 19] { puts $report "  $inst_name" }
close $report
