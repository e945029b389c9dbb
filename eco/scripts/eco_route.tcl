# ----------------------------------------------------------------------
# eco_route.tcl  Detailed route, fill and final views of the ECO
# ----------------------------------------------------------------------

source $::env(ECS_ROOT)/flow/scripts/setup.tcl
load_stage $build/5_1_eco_map.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Only the nets whose wires the mapping destroyed are routed, on the guides that
# its incremental global route saved. Settings as for the frozen route.
set route_start [clock seconds]
detailed_route -output_drc $reports/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set route_time [expr {[clock seconds] - $route_start}]
check_antennas -report_file $reports/6_eco_antenna.txt

set violations 0
if {[file exists $reports/6_eco_route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $reports/6_eco_route_drc.rpt]]]]
}
set report [open $reports/6_eco_route.txt w]
puts $report [format "%-34s %d s" "detailed route" $route_time]
puts $report [format "%-34s %d" "router violations left" $violations]
close $report

# ----------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------

# As for the frozen final stage: plain fillers of both thresholds, then the
# supplies of every added cell
filler_placement [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL]
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
