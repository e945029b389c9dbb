# ----------------------------------------------------------------------
# clock_latency_table.tcl  Clock latency of every register at both corners
# ----------------------------------------------------------------------
#
# Study, outside the flow. Loads a database and an extraction at SS and FF,
# with the flow's SDC and propagated clocks, and writes one line for each
# register clock pin: whether it is a port register, its clock net and that
# net's driver, and its latency midway between early and late at each corner.
#
#   ODB=<database> SPEF=<extraction> OUT=<table> FLOW_BUILD=<scratch folder>
#   ECS_ROOT=<checkout> openroad -exit flow/studies/clock_latency_table.tcl
source $::env(ECS_ROOT)/flow/scripts/setup.tcl
source $::env(ECS_ROOT)/flow/scripts/corners.tcl
load_corner_stage $::env(ODB)
set_flow_rc
set_clock_rc
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_sdc
source $::env(ECS_ROOT)/flow/scripts/clock_balance.tcl
set ports [port_registers]
set lat [::clock_arrival::latencies [::clock_arrival::macros]]
set out [open $::env(OUT) w]
puts $out "pin\tport\tnet\tdriver\tslow_ps\tfast_ps"
dict for {pin bc} [dict get $lat core_clk] {
  set name [get_full_name $pin]
  set inst [get_full_name [$pin instance]]
  set net [get_nets -of_objects $pin]
  set drv [get_pins -of_objects $net -filter "direction==output"]
  puts $out "$name\t[dict exists $ports $inst]\t[get_full_name $net]\t[get_full_name $drv]\t[format %.2f [expr {[dict get $bc slow]*1e12}]]\t[format %.2f [expr {[dict get $bc fast]*1e12}]]"
}
close $out
