# ----------------------------------------------------------------------
# decision_slack.tcl  Setup slack of the S2 decision paths at SS
# ----------------------------------------------------------------------

source $::env(ECS_ROOT)/flow/scripts/setup.tcl
source $::env(ECS_ROOT)/flow/scripts/corners.tcl
load_corner_stage $::env(SLACK_ODB) {slow}
read_spef -corner slow $::env(SLACK_SPEF)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc

# Worst slack from each start group to each end group, over every port
set starts {
    s1_seq      {u_port*.u_rsp_checker.s1_seq*}
    lookup_tag  {u_port*.u_rsp_checker.lookup_tag*}
    entry_live  {u_port*.u_entry_state.g_entry*.entry_live*}
}
set ends {
    entry_mark  {u_port*.u_entry_state.g_entry*.entry_mark*}
    entry_age   {u_port*.u_entry_state.g_entry*.entry_age*}
    push        {u_port*.u_rsp_checker.push*}
}
set report [open $::env(SLACK_OUT) w]
puts $report [format "%-12s %-12s %10s  %s" from to "slack ps" "end point"]
dict for {start start_pattern} $starts {
    set from [get_pins -quiet [string map {\[ \\[ \] \\]} $start_pattern]/QN]
    if {![llength $from]} { error "no register matches $start_pattern" }
    dict for {end end_pattern} $ends {
        set to [get_pins -quiet [string map {\[ \\[ \] \\]} $end_pattern]/D]
        if {![llength $to]} { error "no register matches $end_pattern" }
        set path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
        if {![llength $path]} { error "no path from $start to $end" }
        set path [lindex $path 0]
        puts $report [format "%-12s %-12s %10.1f  %s" $start $end [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
}
close $report
