# ----------------------------------------------------------------------
# global_route.tcl  Global route, congestion and timing on its estimates
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
load_corner_stage $build/4_1_cts.odb
set_flow_rc
set_clock_rc

set block [ord::get_db_block]
set corners {slow fast}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Signals on M2 to M7 as in placement, where M1 holds the cells' pins and rails.
# M8 and M9 carry power only. The platform's adjustment of 0.25 stands.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt \
    -allow_congestion -verbose
set route_log [utl::teeStringEnd]

# The router's closing table, one line a layer
set layers {}
set in_table 0
foreach line [split $route_log \n] {
    if {[string match {*Final congestion report*} $line]} { set in_table 1; continue }
    if {!$in_table} continue
    if {[regexp {^\s*(M\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+%)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage horizontal vertical overflow]} {
        lappend layers [list $layer $resource $demand $usage $horizontal $vertical $overflow]
        if {$layer eq "Total"} break
    }
}
if {![llength $layers] || [lindex $layers end 0] ne "Total"} { error "no congestion table in the router's output" }

# ----------------------------------------------------------------------
# Timing on global route estimates
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -global_routing
set summary {}
foreach corner $corners { lappend summary [timing_line "global route, func" $corner] }
unset_case_analysis [get_ports scan_en]
set ::ecs_scan_free 1
# As in hold repair, the hold of scan_en itself is checked in no sign-off mode
set_false_path -hold -from [get_ports scan_en]
foreach corner $corners { lappend summary [timing_line "global route, scan free" $corner] }

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set report [open $reports/5_1_groute.txt w]
puts $report [join $summary \n]
puts $report ""
puts $report "layer  resource   demand   usage   overflow H / V / total"
foreach row $layers {
    lassign $row layer resource demand usage horizontal vertical overflow
    puts $report [format "%-6s %8d %8d  %6s   %6d / %6d / %6d" $layer $resource $demand $usage $horizontal $vertical $overflow]
}
close $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {input_pin fanout} -format full_clock > $reports/5_1_hold_paths.txt
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {input_pin fanout} -format full_clock > $reports/5_1_setup_paths.txt

# Congestion by routing cell, for the picture
file delete $reports/5_1_congestion.csv
if {[catch { gui::set_heatmap Routing rebuild; gui::dump_heatmap Routing $reports/5_1_congestion.csv } message]} {
    puts "no congestion map: $message"
}

save_stage $build/5_1_groute.odb
