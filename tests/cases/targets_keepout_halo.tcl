# ----------------------------------------------------------------------
# targets_keepout_halo.tcl  Layout copy with a wire in the keep-out's halo only
# ----------------------------------------------------------------------

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
lassign [[odb::dbStringProperty_find $block keepout] getValue] x1 y1 x2 y2
proc to_dbu {microns} { expr {round($microns * $::dbu)} }

# One signal net gets an M3 wire 1 um east of the keep-out, inside the 2 um halo and
# clear of the box itself, running past the box from below to above
set chosen ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        set chosen $net
        break
    }
}
if {$chosen eq ""} { error "no unrouted signal net to wire" }
set x [expr {$x2 + 1.0}]
set wire [odb::dbWire_create $chosen]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [to_dbu $x] [to_dbu [expr {$y1 - 1.0}]]
$encoder addPoint [to_dbu $x] [to_dbu [expr {$y2 + 1.0}]]
$encoder end
puts "targets_keepout_halo: wired [$chosen getName] at x $x um, keep-out $x1 $y1 $x2 $y2"
write_db $::env(CASE_OUTPUT)
