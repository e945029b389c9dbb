# ----------------------------------------------------------------------
# eco_route.tcl  Detailed route and fill of the ECO
# ----------------------------------------------------------------------

source $::env(ECS_ROOT)/flow/scripts/setup.tcl
load_stage $build/5_1_eco_map.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# A pin can lose its access points in the detailed route (DRT-1231), on a net that
# the ECO did not touch, and the router then stops the whole session. The make
# recipe then runs this stage again, up to three times, with the pins met so far
# listed in ECO_REROUTE_PINS. From the second attempt on, the wires of the nets of
# each listed pin's cell and of the cells within 2 um of it are taken up as well,
# as the repair round does. The block is never routed whole from its guides.
set route_attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set pin_names {}
if {[info exists ::env(ECO_REROUTE_PINS)] && [file exists $::env(ECO_REROUTE_PINS)]} {
    set pins_file [open $::env(ECO_REROUTE_PINS)]
    set pin_names [lsearch -all -inline -not [split [string trim [read $pins_file]] \n] {}]
    close $pins_file
}
if {$route_attempt > 1 && ![llength $pin_names]} { error "attempt $route_attempt without the pins of the earlier ones" }

set block [ord::get_db_block]
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "nets the patch stage took up: $unrouted of $signal_nets"

set around 0
foreach pin_name $pin_names {
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin_name]]] }
    if {$inst eq "NULL"} { error "no cell for the pin $pin_name without access point" }
    set box [$inst getBBox]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} continue
        if {[$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr around
        }
    }
    puts "reroute around $pin_name"
}
puts "nets taken up around earlier stops: $around"

# Only the nets whose wires the patch stage destroyed are routed, on the guides
# that its incremental global route saved. Settings as for the frozen route.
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
puts $report [format "%-34s %d" "detailed route attempts" $route_attempt]
puts $report [format "%-34s %d" "nets taken up" $unrouted]
puts $report [format "%-34s %d" "nets taken up around stops" $around]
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

# The repair round (eco_round.tcl) takes the routed database from here and writes
# the final one
save_stage $build/6_1_eco_route.odb
