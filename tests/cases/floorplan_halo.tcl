# ----------------------------------------------------------------------
# floorplan_halo.tcl  Layout copy open over the halo, with a wire there
# ----------------------------------------------------------------------

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
lassign [[odb::dbStringProperty_find $block keepout] getValue] x1 y1 x2 y2
proc to_dbu {microns} { expr {round($microns * $::dbu)} }

# Routing obstructions over the box alone, as a floorplan without the halo has them
set shrunk 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
    incr shrunk
}
if {$shrunk == 0} { error "no routing obstruction to shrink" }

# One signal net gets an M3 wire 1 um east of the box, inside the halo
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
puts "floorplan_halo: $shrunk obstructions on the box alone, wired [$chosen getName] at x $x um"
write_db $::env(CASE_OUTPUT)
