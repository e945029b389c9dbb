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
# listed in ECO_REROUTE_PINS. Taking up the nets around each listed pin afresh
# did not serve on the ECO database of run E05: each of three attempts stopped in
# the second optimization iteration, each time on the scan enable pin of another
# untouched flop (u_port5 and u_port6). The first route of the block, which
# routed every net from its guides, never met DRT-1231. So once an attempt has
# stopped on such a pin, the next destroys the wires of every signal net and
# keeps every guide, and the detailed route takes up the whole block from them,
# with no global route (in E05, a fresh global route and the kept guides gave the
# same wire to the micron).
set route_attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set pin_names {}
if {[info exists ::env(ECO_REROUTE_PINS)] && [file exists $::env(ECO_REROUTE_PINS)]} {
    set pins_file [open $::env(ECO_REROUTE_PINS)]
    set pin_names [lsearch -all -inline -not [split [string trim [read $pins_file]] \n] {}]
    close $pins_file
}

# The first attempt also routes the whole block when the mapping has taken up more
# than a tenth of the signal nets: in E05 an incremental route of 15,291 nets (16%)
# took as long as a whole one before it stopped on DRT-1231.
set signal_nets 0
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set whole_block [expr {[llength $pin_names] || $unrouted > 0.10 * $signal_nets}]
puts "nets the mapping took up: $unrouted of $signal_nets"

# The clock nets that the mapping left alone keep their wires, so that the tree's
# routing is the frozen one wherever no new register joined it (in E05b, whose route
# took up the clock nets too, 33 clock pins broke the slew limit at TT).
set rerouted_all 0
if {$whole_block} {
    if {[llength $pin_names]} { puts "earlier attempts stopped on: [join $pin_names {, }]" }
    set unguided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getGuides]] == 0} { incr unguided }
        odb::dbWire_destroy [$net getWire]
        incr rerouted_all
    }
    if {$unguided} { error "$unguided routed nets have no guide to route them again from" }
    puts "signal nets rerouted from their guides besides those the mapping took up: $rerouted_all"
}

# In a first attempt only the nets whose wires the mapping destroyed are routed, on
# the guides that its incremental global route saved. Settings as for the frozen
# route.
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
puts $report [format "%-34s %d" "nets rerouted whole after a stop" $rerouted_all]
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
