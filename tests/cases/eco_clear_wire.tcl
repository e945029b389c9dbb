# ----------------------------------------------------------------------
# eco_clear_wire.tcl  A copy of a routed database with a foreign wire on a track
# ----------------------------------------------------------------------
# CASE_ODB in, CASE_OUT out: adds net clear_case_net with one M6 wire from
# CASE_X1 to CASE_X2 at CASE_Y (database units), for tests/cases/eco_clear_strip.sh
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set net [odb::dbNet_create $block clear_case_net]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M6] ROUTED
$encoder addPoint $::env(CASE_X1) $::env(CASE_Y)
$encoder addPoint $::env(CASE_X2) $::env(CASE_Y)
$encoder end
write_db $::env(CASE_OUT)
