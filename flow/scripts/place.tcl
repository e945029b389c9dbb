# ----------------------------------------------------------------------
# place.tcl  Buffering, legalization and setup repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage $build/3_1_gpl.odb
set_flow_rc
read_flow_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

proc timing_line {stage} {
    return [format "%-22s WNS %8.1f ps  TNS %11.1f ps" $stage [worst_slack -max] [total_negative_slack -max]]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant, so a single TIEHI drove the
# unused clear pins of every set-only flop (1,055 pins, 21.5 ns of slew at SS).
# Each pin gets its own tie cell beside it.
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L

# Every port meets one buffer at its pin, clocks aside. The buffers on core_rst_n
# and ring_rst_n then lead the reset synchronizers' trees, which repair_design
# builds, since it leaves a net driven by a port alone. buffer_ports skips an
# input under case analysis, so scan_en is freed for it.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
set summary [list [timing_line "global placement"]]
lappend summary [format "%-22s %d input and %d output buffers" "port buffers" \
    [llength [get_cells -quiet input*]] [llength [get_cells -quiet output*]]]

repair_design
detailed_placement
estimate_parasitics -placement
lappend summary [timing_line "repair_design"]

repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
lappend summary [timing_line "repair_timing"]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set report [open $reports/3_2_place.txt w]
puts $report [join $summary \n]
puts $report [format "%-22s %d of %d cells, %.1f %%" "SLVT" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {input_pin fanout} -format full > $reports/3_2_worst_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
    > $reports/3_2_worst_endpoints.txt

write_def $build/3_2_place.def
save_stage $build/3_2_place.odb
