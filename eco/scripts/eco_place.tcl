# ----------------------------------------------------------------------
# eco_place.tcl  Legalization of the ECO's cells, clear of the keep-out channel
# ----------------------------------------------------------------------

# The monitor keep-out and its halo have no rows, and the channel between them
# and the die's left edge is 10 um wide, with no signal routing across the
# keep-out. On run E07 the legalizer put 270 new cells into that channel, where
# free sites were left, and one of their nets (eco_net_7050, a copied CRC tree)
# was routed 221 um for about 19 um of pin spread: 448 ps of slew at SS. For each
# legalization of new or changed cells, a placement blockage covers the channel
# beside the keep-out's rows; it is removed again before check_placement, since
# frozen cells stand in the channel. The detailed placer keeps cells out of such a
# blockage: in a trial on the mapped database of this script's first run, the 233
# new cells in the channel all left it.
proc legalize_outside_channel {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set property [odb::dbStringProperty_find $block keepout_halo]
    if {$property eq "NULL"} { error "the database has no keepout_halo property" }
    lassign [lmap value [$property getValue] { ord::microns_to_dbu $value }] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [$core xMin] $y1 $x1 $y2]
    if {$blockage eq "NULL"} { error "no blockage over the keep-out channel" }
    detailed_placement
    odb::dbBlockage_destroy $blockage
}

# New cells whose centre lies in the channel: instances not named in start_names
proc cells_in_channel {start_names} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block keepout_halo]
    lassign [lmap value [$property getValue] { ord::microns_to_dbu $value }] x1 y1 x2 y2
    set count 0
    foreach inst [$block getInsts] {
        if {[dict exists $start_names [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $x1 && $y > $y1 && $y < $y2} { incr count }
    }
    return $count
}
