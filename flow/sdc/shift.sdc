# ----------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of the slice
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Times in ps, loads in fF
# Both clocks shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift: every scan flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. Every port with a
# delay gets 4.0 ns of the 10 ns shift period outside, the functional ports included.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# West, east and north data ports
set core_in  [get_ports {snp* rsp*_valid rsp*_hdr* chk*_ready bpr*_ready}]
set core_out [get_ports {rsp*_ready chk*_valid chk*_hdr* reroute_mask* bpr*_valid bpr*_ptr*}]
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

# South: scan chain ends. Chain 15 starts on ring_clk flops, so its input is
# timed against ring_clk below.
set core_scan_in {}
for {set chain 0} {$chain < 15} {incr chain} { lappend core_scan_in "scan_in\[$chain\]" }
set_input_delay  {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# South: register ring, one hop each way
set_input_delay  {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0    [get_ports ring_out*]

# South: the input of scan chain 15
set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[15]}]

# ----------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------

# The clocks are asynchronous. Each crossing passes a two-flop synchronizer or a
# four-phase handshake whose data is held until the acknowledge, so only its delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# A crossing has no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The reset pins are asynchronous and reach only the reset synchronizers' clear pins.
# Their delay is bounded to one core period, and their release is synchronized inside.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# An asynchronous clear has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
