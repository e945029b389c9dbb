# ----------------------------------------------------------------------
# views_driving_cell.tcl  Slow timing model with the SDC's driving cells
# ----------------------------------------------------------------------

source $::env(ECS_ROOT)/flow/scripts/setup.tcl
source $::env(ECS_ROOT)/flow/scripts/corners.tcl

# The hand-off SDC as it stands, set_driving_cell included
load_corner_stage $::env(CASE_SOURCE) slow
read_spef $::env(CASE_VIEWS)/ecs_slice_slow.spef
set ::ecs_scan_free 0
set ::clock_tree_built 1
read_sdc $::env(CASE_VIEWS)/func_slow.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ecs_slice_slow -scene slow $::env(CASE_OUTPUT)
