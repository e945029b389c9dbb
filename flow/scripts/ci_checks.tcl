# ----------------------------------------------------------------------
# ci_checks.tcl  Constraints, macros and supplies after global placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
if {[info exists ::env(CHECK_ODB)]} { load_stage $::env(CHECK_ODB) } else { load_stage $build/3_1_gpl.odb }

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set mode  $::env(CI_MODE)
set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $::mode: $message"
}
proc to_um {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The flow reads the functional SDC with scan_en free; sign-off reads each mode as
# written. Any warning while reading, such as a name that matches nothing, fails.
switch $mode {
    flow  { set sdc func.sdc;  set ::ecs_scan_free 1 }
    func  { set sdc func.sdc }
    shift { set sdc shift.sdc }
    default { error "unknown mode $mode" }
}
utl::teeStringBegin
set status [catch { read_sdc $::env(ECS_ROOT)/flow/sdc/$sdc } message]
set text [utl::teeStringEnd]
if {$status} { fail "$sdc: $message" }
foreach line [split $text \n] {
    if {[string match {*WARNING*} $line]} { fail "$sdc: $line" }
}

# Every endpoint is constrained. In shift mode scan_en holds the clock gates' test
# enable at 1, through which the timer passes no rising edge, so the gated registers
# are judged in the other modes and only shift's names are checked here.
if {$mode ne "shift"} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -no_output_delay
    check_setup -verbose -no_input_delay
    set text [utl::teeStringEnd]
    foreach line [split [string trim $text] \n] {
        set line [string trim $line]
        # The reset pins are asynchronous, bounded by set_max_delay with no input delay
        if {$line in {core_rst_n ring_rst_n} || [regexp {^Warning: There (is|are) 2 input ports? missing set_input_delay\.$} $line]} continue
        if {$line ne ""} { fail "check_setup: $line" }
    }
}

if {$mode ne "flow"} {
    puts "ci_checks $mode: $failures failures"
    exit [expr {$failures > 0}]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set keepout [lmap value [[odb::dbStringProperty_find $block keepout_halo] getValue] { expr {round($value * $dbu)} }]
set grid [expr {round(0.001 * $dbu)}]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
if {[llength $macros] != 16} { fail "[llength $macros] macros, not 16" }

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

foreach inst $macros {
    set name [$inst getName]
    set box [corners [$inst getBBox]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    lassign $box x1 y1 x2 y2
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} { fail "$name lies outside the core" }
    if {$x1 % $grid || $y1 % $grid} { fail "$name is off the manufacturing grid" }
    if {[overlap $box $keepout]} { fail "$name overlaps the keep-out or its halo" }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [corners [$other getBBox]]]} { fail "$name overlaps [$other getName]" }
    }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# Every supply pin is on its net, and the grid reaches every macro
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
set_flow_rc
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -error_file $reports/ci_${net}_grid.txt } message]} {
        fail "$net grid: $message"
    }
}

puts "ci_checks $mode: $failures failures"
exit [expr {$failures > 0}]
