# ----------------------------------------------------------------------
# check_sdc.tcl  Port budgets of one SDC as OpenSTA reads it
# ----------------------------------------------------------------------

# VIEWS_READER plain reads a hand-off SDC with the netlist in sta, as an
# integrator would. VIEWS_READER helper reads the flow's SDC through the
# sign-off helper on the final database in openroad.

set reader $::env(VIEWS_READER)
set sdc    [file normalize $::env(VIEWS_SDC)]
set output $::env(VIEWS_OUTPUT)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

foreach file $::env(VIEWS_LIBS) { read_liberty $file }
if {$reader eq "helper"} {
    read_db $::env(VIEWS_ODB)
} else {
    read_verilog $::env(VIEWS_NETLIST)
    link_design ecs_slice
}
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# A plain reader has no file but the SDC, so any other source fails
if {$reader eq "helper"} {
    set ::clock_tree_built 1
} else {
    rename source sdc_source
    proc source {args} {
        if {[file normalize [lindex $args end]] ne $::sdc} { error "the SDC sources [lindex $args end]" }
        uplevel 1 [list sdc_source {*}$args]
    }
}

puts "views-sdc begin"
flush stdout
set failed [catch { read_sdc $sdc } message]
flush stdout
puts "views-sdc end"
flush stdout
if {$failed} {
    puts "views-sdc error: $message"
    exit 1
}
set_propagated_clock [all_clocks]

# A load set after the SPEF is timed only once the SPEF is read again
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------

# The constraints as held are written out and read back in a safe interpreter,
# where each port delay is recorded with its reference pin's clock arrival.
set effective $output.sdc
write_sdc -no_timestamp -digits 6 $effective
set parser [interp create -safe]
foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
    $parser eval [list proc get_$kind {args} "lmap name \[lindex \$args end\] { string cat $kind: \$name }"]
}
$parser eval { proc unknown {args} {} }

set records {}
proc clock_period {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set written [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
    set ::scale($name) [expr {[get_property [get_clocks $name] period] / $written}]
}
proc port_delay {direction args} {
    set value ""
    set clock -
    set reference -
    set clock_edge rise
    set edges {rise fall}
    set sides {max min}
    set flags {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock          { set clock [string range [lindex [lindex $args [incr index]] 0] 7 end] }
            -reference_pin  { set reference [string range [lindex [lindex $args [incr index]] 0] 5 end] }
            -clock_fall     { set clock_edge fall }
            -rise - -fall   { set edges [string range $word 1 end] }
            -max - -min     { set sides [string range $word 1 end] }
            -add_delay      {}
            -source_latency_included - -network_latency_included { lappend flags [string range $word 1 end] }
            default {
                if {$value eq ""} { set value $word } else { set objects $word }
            }
        }
    }
    foreach object [concat {*}$objects] {
        lappend ::records [list $direction [string range $object 6 end] $clock $clock_edge $edges $sides $value $reference $flags]
    }
}
interp alias $parser create_clock {} clock_period
interp alias $parser set_input_delay {} port_delay input
interp alias $parser set_output_delay {} port_delay output
$parser invokehidden source $effective
interp delete $parser

# sta crashes on an arrival property asked for ahead of the first search
find_timing_paths -path_delay min_max -group_path_count 1

set sink [open $output.tmp w]
foreach record $records {
    lassign $record direction port clock clock_edge edges sides value reference flags
    if {$clock eq "-"} { error "$port has a $direction delay without a clock" }
    foreach side $sides {
        set arrival 0.0
        if {$reference ne "-"} {
            set pins [get_pins $reference]
            if {[llength $pins] != 1} { error "reference pin $reference names [llength $pins] pins" }
            set arrival [get_property $pins arrival_${side}_$clock_edge]
        }
        foreach edge $edges {
            puts $sink [join [list delay $direction $port $clock $clock_edge $side $edge \
                [expr {$value * $scale($clock)}] $reference $arrival [join $flags ,]] \t]
        }
    }
}
close $sink
file rename -force $output.tmp $output
