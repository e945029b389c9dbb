# ----------------------------------------------------------------------
# clock_spread.tcl  Clock path of each core_clk port register, stage by stage
# ----------------------------------------------------------------------
# Writes one line for each clock tree stage that leads to a port register of
# core_clk (as scripts/check_targets.tcl chooses them): the register, the stage's
# depth from the clock port, the stage's input pin and its arrival at SS, midway
# between early and late. Two such tables, of the tree stage (parasitics
# estimated as the tree stage estimates them) and of the final database
# (extracted), show at which stage the registers' arrivals grow apart.
# Usage: openroad -no_init -exit flow/studies/clock_spread.tcl with ECS_ROOT,
# SPREAD_ODB, SPREAD_OUT and optionally SPREAD_SPEF (else parasitics are
# estimated from placement, as the tree stage does).

source $::env(ECS_ROOT)/flow/scripts/setup.tcl
source $::env(ECS_ROOT)/flow/scripts/corners.tcl

set spef [expr {[info exists ::env(SPREAD_SPEF)] ? $::env(SPREAD_SPEF) : ""}]
load_corner_stage $::env(SPREAD_ODB) slow
set block [ord::get_db_block]
set_flow_rc
set_clock_rc
proc load_parasitics {} {
    if {$::spef ne ""} { read_spef $::spef } else { estimate_parasitics -placement }
}
load_parasitics
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
load_parasitics

proc midway {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrives at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Port registers of core_clk
set exempt {core_clk ring_clk core_rst_n ring_rst_n scan_en}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $exempt} continue; set port }]
set ends [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]]
set port_registers {}
foreach pin $ends {
    set inst [$pin instance]
    if {$inst ne "NULL"} { dict set port_registers [get_full_name $inst] 1 }
}

set out [open $::env(SPREAD_OUT) w]
puts $out "register\tdepth\tpin\tarrival_ps"
set count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst_name [get_full_name [$pin instance]]
    if {![dict exists $port_registers $inst_name]} continue
    # Walk from the clock pin back to the port through the tree's cells
    set stages {}
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { error "no pin [get_full_name $pin] in the database" }
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "[get_full_name $pin]: an open clock net" }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        set here "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend stages $here
        if {$driver eq ""} break
        set cell [$driver getInst]
        set input ""
        foreach term [$cell getITerms] {
            if {[[$term getMTerm] getName] in {A CLK}} { set input $term }
        }
        if {$input eq ""} { error "[$cell getName]: no input on the clock path" }
        set iterm $input
        if {[llength $stages] > 40} { error "[get_full_name $pin]: clock path deeper than 40 stages" }
    }
    set depth 0
    foreach name [lreverse $stages] {
        set arrival [midway [sta::find_pin $name]]
        puts $out [format "%s\t%d\t%s\t%.2f" $inst_name $depth $name $arrival]
        incr depth
    }
    incr count
}
close $out
puts "clock_spread: $count port registers of core_clk, [file tail $::env(SPREAD_ODB)]"
