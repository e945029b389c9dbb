# ----------------------------------------------------------------------
# check_scan_chains.tcl  Trace the stitched scan chains
# ----------------------------------------------------------------------

# Sourced by a stage with the database loaded, or run alone with CHECK_ODB naming
# it. Prints one line a finding and a summary, and fails on any finding.

if {[info exists ::env(CHECK_ODB)]} {
    if {![file exists $::env(CHECK_ODB)]} { error "no database $::env(CHECK_ODB)" }
    read_db $::env(CHECK_ODB)
}

namespace eval ::scan_check {
    variable failures 0
    variable block [ord::get_db_block]

    proc fail {message} {
        variable failures
        incr failures
        puts "FAIL scan: $message"
    }

    # Buffers and inverters that the chain may pass through after repair
    proc is_repeater {inst} {
        regexp {^(BUF|INV|HB)[x0-9]} [[$inst getMaster] getName]
    }

    # The scan loads behind a net, through repeaters: SI pins, lockup latch inputs and
    # scan_out ports. Returns {kind object inversions}.
    proc next_stops {net {inversions 0} {depth 0}} {
        if {$depth > 20} { fail "repeater chain behind [$net getName] is over 20 deep"; return {} }
        set stops {}
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend stops [list port $bterm $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend stops [list flop $inst $inversions]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend stops [list latch $inst $inversions]
            } elseif {[is_repeater $inst]} {
                set out [[lindex [lmap it [$inst getITerms] { if {[$it isOutputSignal]} { set it } else continue }] 0] getNet]
                if {$out eq "NULL"} continue
                set flip [string match INV* $master]
                lappend stops {*}[next_stops $out [expr {$inversions + $flip}] [expr {$depth + 1}]]
            }
        }
        return $stops
    }

    proc output_net {inst} {
        foreach pin {QN Q} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} { return [$iterm getNet] }
        }
        return NULL
    }

    # The clock port behind a clock pin, through tree buffers, inverters and gates
    proc clock_root {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq ""} break
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set net [[$driver findITerm $input] getNet]
        }
        return ""
    }
}

namespace eval ::scan_check {
    set chains 16
    set lengths {}
    set visited {}
    set summary {}
    set first_stages {}
    foreach inst [$block getInsts] {
        if {[regexp {_sync\.stage(\[\d+\])?(\$.*)?$} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            dict set first_stages [$inst getName] 1
        }
    }
    if {![dict size $first_stages]} { fail "no synchronizer first stage found by name" }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "scan_in\[$chain\] is missing or open"; continue }
        set net [$port getNet]
        set count 0
        set inversions 0
        set domain ""
        set changes 0
        set latches 0
        set last ""
        set ended 0
        while {1} {
            set stops [next_stops $net]
            if {[llength $stops] != 1} {
                fail "chain $chain after [expr {$last eq "" ? "scan_in" : [$last getName]}] reaches [llength $stops] scan loads, not one"
                break
            }
            lassign [lindex $stops 0] kind object flips
            incr inversions $flips
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends at [$object getName]" }
                set ended 1
                break
            }
            if {[dict exists $visited [$object getName]]} { fail "chain $chain runs into [$object getName] twice"; break }
            dict set visited [$object getName] $chain
            set root [clock_root $object]
            if {$root eq ""} { fail "[$object getName] has no clock port" }
            if {$kind eq "latch"} {
                incr latches
                if {$root ne $domain} { fail "lockup latch [$object getName] is on $root, not the launching $domain" }
            } else {
                incr count
                if {$domain ne "" && $root ne $domain && [string match SDFH* [[$last getMaster] getName]]} {
                    fail "chain $chain goes from $domain to $root at [$object getName] without a lockup latch"
                }
                if {$domain ne "" && $root ne $domain} { incr changes }
                set domain $root
                incr inversions
            }
            set last $object
            set net [output_net $object]
            if {$net eq "NULL"} { fail "[$object getName] drives no net"; break }
        }
        if {!$ended} continue
        if {$last ne "" && [dict exists $first_stages [$last getName]]} { fail "chain $chain ends on synchronizer stage [$last getName]" }
        lappend lengths $count
        lappend summary [format "%5d  %5d  %7d  %6d  %s" $chain $count $latches $changes \
            [expr {$inversions % 2 ? "inverted" : "true"}]]
    }

    # Every scan flop on exactly one chain, every first stage followed by its second
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        incr flops
        if {![dict exists $visited [$inst getName]]} { fail "[$inst getName] is on no chain" }
    }
    dict for {name -} $first_stages {
        set stops [next_stops [output_net [$block findInst $name]]]
        set second [lindex $stops 0 1]
        if {[llength $stops] != 1 || [lindex $stops 0 0] ne "flop" || ![string match "*sync_out*" [$second getName]]} {
            fail "synchronizer stage $name is not followed by its second stage"
        }
    }
    if {[llength $lengths] == $chains} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        if {$spread > 4} { fail "chain lengths differ by $spread: $lengths" }
    }
    set ::scan_check_summary $summary
    puts [format "check_scan_chains: %d chains traced, %d of %d scan flops, %d failures" \
        [llength $lengths] [tcl::mathop::+ 0 {*}$lengths] $flops $failures]
    if {[info exists ::env(CHECK_ODB)]} { exit [expr {$failures > 0}] }
    if {$failures} { error "scan chain check: $failures failures" }
}
