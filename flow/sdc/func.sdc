# ----------------------------------------------------------------------
# func.sdc  Functional mode constraints of the slice
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Times in ps, loads in fF
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# The layout flow sets ::ecs_scan_free for hold repair after the clock tree and
# leaves scan_en free, so that the shift paths are repaired too. Sign-off reads
# the mode as written.
if {![info exists ::ecs_scan_free] || !$::ecs_scan_free} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# West: request snoop and response headers
set west_in [get_ports {snp* rsp*_valid rsp*_hdr*}]
set_input_delay  {*}$core -max 400 $west_in
set_input_delay  {*}$core -min 0   $west_in
set_output_delay {*}$core -max 400 [get_ports rsp*_ready]
set_output_delay {*}$core -min 0   [get_ports rsp*_ready]

# East: checked headers and the reroute mask
set east_out [get_ports {chk*_valid chk*_hdr* reroute_mask*}]
set_input_delay  {*}$core -max 550 [get_ports chk*_ready]
set_input_delay  {*}$core -min 0   [get_ports chk*_ready]
set_output_delay {*}$core -max 550 $east_out
set_output_delay {*}$core -min 0   $east_out

# North: buffer pointer return
set north_out [get_ports {bpr*_valid bpr*_ptr*}]
set_input_delay  {*}$core -max 450 [get_ports bpr*_ready]
set_input_delay  {*}$core -min 0   [get_ports bpr*_ready]
set_output_delay {*}$core -max 450 $north_out
set_output_delay {*}$core -min 0   $north_out

# South: scan ports, 0.40 ns outside. Sign-off holds scan_en low here, so its
# budget binds only the flow, which leaves scan_en free for hold repair.
set_input_delay  {*}$core -max 400 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_input_delay  {*}$core -max 400 [get_ports scan_en]
set_input_delay  {*}$core -min 0   [get_ports scan_en]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# South: register ring, one hop each way
set_input_delay  {*}$ring -max 2000 [get_ports ring_in*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0    [get_ports ring_out*]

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
