# ----------------------------------------------------------------------
# floorplan.tcl  Outline, keep-out, macros, pins and taps
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_physical_views
read_timing_views
read_verilog $build/1_synth.v
link_design ecs_slice

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc to_um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Cell area with every flop as its scan twin, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_L$} $name -> drive]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    }
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set sized_area [expr {($cell_area + $macro_area) / 0.52}]

# Fixed from the first synthesis at OUTSTANDING = 64 (85,044 cells, 13,965 flops).
# Its cells take 12,086 um2 with every flop as its scan twin, and the macros 4,494 um2,
# so 52% needs 31,886 um2, about 145.8 x 218.7 um at 1.5 to 1. The height is 33.75 um
# (the pair's height rounded up to rows) plus 86 steps of 2.16 um, so the top pairs sit
# on the macro grid right under the edge. The width keeps the area. This stage's report
# gives the same figures for the netlist at hand.
set core_width  145.26
set core_height 219.51

# A margin of one row and eight sites keeps the edge rails inside the die
set margin_x 0.432
set margin_y 0.27
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# The macros sit on a 2.16 um grid from the core's lower edge, where rows and M4 tracks
# meet. The M4 tracks move up with the core by the margin, so that the macros' pins,
# which are all on M4, stay on track.
set m4_offset [expr {0.012 + fmod($margin_y, 0.048)}]
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M4]]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_offset -y_pitch 0.048

# ----------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------

# 24 x 24 um at (12.0, 36.0) from the die's corner, on the site and row grid and
# widened to whole sites and rows
set keepout_x1 [expr {$margin_x + [snap [expr {12.0 - $margin_x}] $site_width]}]
set keepout_y1 [expr {$margin_y + [snap [expr {36.0 - $margin_y}] $row_height]}]
set keepout_x2 [expr {$keepout_x1 + ceil(24.0 / $site_width) * $site_width}]
set keepout_y2 [expr {$keepout_y1 + ceil(24.0 / $row_height) * $row_height}]
set halo 2.0
set keepout [lmap value [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2] { format %.3f $value }]
set keepout_halo [lmap value [list [expr {$keepout_x1 - $halo}] [expr {$keepout_y1 - $halo}] \
                                   [expr {$keepout_x2 + $halo}] [expr {$keepout_y2 + $halo}]] { format %.3f $value }]

# Routing obstructions on M1 to M7 and a placement blockage over the keep-out with its
# halo, so no cell and no signal wire comes within 2 um of the monitor
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout_halo { to_dbu $value }]
}
odb::dbBlockage_create $block {*}[lmap value $keepout_halo { to_dbu $value }]
odb::dbStringProperty_create $block keepout $keepout
odb::dbStringProperty_create $block keepout_halo $keepout_halo

# No rows under the keep-out and its halo, so no tap or rail lands there
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y1 [to_um [$box yMin]]
    set row_y2 [to_um [$box yMax]]
    if {$row_y2 <= [lindex $keepout_halo 1] || $row_y1 >= [lindex $keepout_halo 3]} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set cut_x1 [to_dbu [expr {$margin_x + floor(([lindex $keepout_halo 0] - $margin_x) / $site_width) * $site_width}]]
    set cut_x2 [to_dbu [expr {$margin_x + ceil(([lindex $keepout_halo 2] - $margin_x) / $site_width) * $site_width}]]
    odb::dbRow_destroy $row
    set sites [expr {($cut_x1 - $row_x1) / [$site getWidth]}]
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x1 [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
    }
    set sites [expr {($row_x2 - $cut_x2) / [$site getWidth]}]
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_east $site $cut_x2 [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
    }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Back-to-back pairs, one per port, in two columns. The outstanding-read table of an
# even port faces west and its sequence table east; the odd column is the mirror image,
# so the request logic of every port shares the middle channel. Positions are the plan's
# for a 135 x 203 um core, scaled to this outline. Every macro sits on the site grid,
# and its lower edge on the 2.16 um grid of the floorplan. The top pairs end within a
# row of the core's upper edge.
set plan_width  135.0
set plan_height 203.0
set column_x [dict create even 44.0 odd 84.0]
set pair_y   [dict create 0 0.0 1 21.0 2 64.0 3 72.0 4 110.0 5 122.0 6 169.4 7 169.4]
set macro_grid 2.16

set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp {u_port([0-7])\.u_(entry|seq)_table\.} [$inst getName] -> port table]} {
        error "macro [$inst getName] names no port and table"
    }
    dict set tables $port $table $inst
}
if {[dict size $tables] != 8 || [llength [concat {*}[dict values $tables]]] != 32} {
    error "expected an entry and a sequence table on each of 8 ports"
}

set master [[ord::get_db] findMaster $macro_master]
set macro_width  [to_um [$master getWidth]]
set macro_height [to_um [$master getHeight]]
set pair_offset  [expr {ceil($macro_width / $site_width) * $site_width}]

foreach port {0 1 2 3 4 5 6 7} {
    if {$port % 2} {
        set x [dict get $column_x odd]
        lassign {seq entry} west east
    } else {
        set x [dict get $column_x even]
        lassign {entry seq} west east
    }
    set x [expr {$margin_x + [snap [expr {$x * $core_width / $plan_width}] $site_width]}]
    if {$port >= 6} {
        set y [expr {$margin_y + floor(($core_height - $macro_height) / $macro_grid) * $macro_grid}]
    } else {
        set y [expr {$margin_y + [snap [expr {[dict get $pair_y $port] * $core_height / $plan_height}] $macro_grid]}]
    }
    place_macro -macro_name [[dict get $tables $port $west] getName] -location [list $x $y] -orientation R0
    place_macro -macro_name [[dict get $tables $port $east] getName] \
        -location [list [expr {$x + $pair_offset}] $y] -orientation MY
}

# Delay cells for the macros' hold go right in front of each pin face. A soft blockage
# keeps global placement out of that strip and leaves it to repair. Beside each
# outstanding-read table's strip, a second soft blockage keeps room for the spare cells
# of a later change; its corners are kept in the block property spare_area_portN.
set row_halo_x  1.08
set row_halo_y  0.54
set delay_strip 3.24
set spare_width  4.32
set spare_height 8.1

dict for {port pair} $tables {
    dict for {table inst} $pair {
        set box [$inst getBBox]
        set x1 [to_um [$box xMin]]
        set x2 [to_um [$box xMax]]
        set y1 [to_um [$box yMin]]
        set y2 [to_um [$box yMax]]
        if {[$inst getOrient] eq "R0"} {
            set strip [list [expr {$x1 - $row_halo_x - $delay_strip}] $y1 [expr {$x1 - $row_halo_x}] $y2]
            set spare_x [expr {[lindex $strip 0] - $spare_width}]
        } else {
            set strip [list [expr {$x2 + $row_halo_x}] $y1 [expr {$x2 + $row_halo_x + $delay_strip}] $y2]
            set spare_x [lindex $strip 2]
        }
        [odb::dbBlockage_create $block {*}[lmap value $strip { to_dbu $value }]] setSoft
        if {$table ne "entry"} continue
        set spare_y [snap [expr {($y1 + $y2 - $spare_height) / 2}] $row_height]
        set spare [lmap value [list $spare_x $spare_y [expr {$spare_x + $spare_width}] [expr {$spare_y + $spare_height}]] {
            format %.3f $value
        }]
        [odb::dbBlockage_create $block {*}[lmap value $spare { to_dbu $value }]] setSoft
        odb::dbStringProperty_create $block spare_area_port$port $spare
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Bits of every port, by bus name, in bit order
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}
proc bits {args} {
    set names {}
    foreach bus $args {
        if {![dict exists $::buses $bus]} { error "no port $bus" }
        lappend names {*}[lmap pair [lsort -integer -index 0 [dict get $::buses $bus]] { lindex $pair 1 }]
    }
    return $names
}

# Spreads the pins evenly between two points of an edge, alternating between the two
# pin layers of that edge, each pin centred on a track of its layer
set pin_layers [dict create \
    west  [list [list M4 $m4_offset 0.048 0.024] {M6 0.016 0.064 0.032}] \
    east  [list [list M4 $m4_offset 0.048 0.024] {M6 0.016 0.064 0.032}] \
    south {{M5 0.012 0.048 0.024} {M7 0.016 0.064 0.032}} \
    north {{M5 0.012 0.048 0.024} {M7 0.016 0.064 0.032}}]
set pin_depth 0.2
proc place_edge {edge names from to} {
    global die_width die_height pin_layers pin_depth block tech
    set pitch [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        lassign [lindex [dict get $pin_layers $edge] [expr {$index % 2}]] layer offset track width
        set along [expr {$from + ($index + 0.5) * $pitch}]
        set along [expr {$offset + round(($along - $offset) / $track) * $track}]
        set low  [expr {$along - $width / 2}]
        set high [expr {$along + $width / 2}]
        switch $edge {
            west  { set box [list 0 $low $pin_depth $high] }
            east  { set box [list [expr {$die_width - $pin_depth}] $low $die_width $high] }
            south { set box [list $low 0 $high $pin_depth] }
            north { set box [list $low [expr {$die_height - $pin_depth}] $high $die_height] }
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "no pin $name" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value $box { to_dbu $value }]
        $bpin setPlacementStatus FIRM
        incr index
    }
}

# West and east: each port in its own eighth, port 0 at the south end
set eighth [expr {$die_height / 8}]
set middle [expr {$die_height / 2}]
set edge_gap 0.3
set mask_half 0.8
foreach port {0 1 2 3 4 5 6 7} {
    set from [expr {$port * $eighth + $edge_gap}]
    set to   [expr {($port + 1) * $eighth - $edge_gap}]
    place_edge west [bits snp${port}_valid snp${port}_ready snp${port}_desc \
                          rsp${port}_valid rsp${port}_hdr rsp${port}_ready] $from $to
    if {$port == 3} { set to   [expr {$middle - $mask_half - $edge_gap}] }
    if {$port == 4} { set from [expr {$middle + $mask_half + $edge_gap}] }
    place_edge east [bits chk${port}_valid chk${port}_hdr chk${port}_ready] $from $to
}
place_edge east [bits reroute_mask] [expr {$middle - $mask_half}] [expr {$middle + $mask_half}]

# North: the two pointer return lanes either side of the middle
set center [expr {$die_width / 2}]
place_edge north [bits bpr0_valid bpr0_ptr bpr0_ready] [expr {0.30 * $die_width}] [expr {$center - 1.0}]
place_edge north [bits bpr1_valid bpr1_ptr bpr1_ready] [expr {$center + 1.0}] [expr {0.70 * $die_width}]

# South: core_clk in the middle, the ring beside it, and the scan chains' ends to
# either side, chains 0 to 7 west and 8 to 15 east
set west_scan {}
set east_scan {}
foreach chain {0 1 2 3 4 5 6 7} {
    lappend west_scan scan_in\[$chain\] scan_out\[$chain\]
    lappend east_scan scan_in\[[expr {$chain + 8}]\] scan_out\[[expr {$chain + 8}]\]
}
place_edge south $west_scan [expr {0.04 * $die_width}] [expr {0.34 * $die_width}]
place_edge south [bits scan_en ring_rst_n ring_in_valid ring_in_hop ring_in_cmd ring_in_addr ring_in_data ring_clk] \
    [expr {0.36 * $die_width}] [expr {$center - 0.5}]
place_edge south [bits core_clk] [expr {$center - 0.1}] [expr {$center + 0.1}]
place_edge south [bits core_rst_n ring_out_valid ring_out_hop ring_out_cmd ring_out_addr ring_out_data] \
    [expr {$center + 0.5}] [expr {0.64 * $die_width}]
place_edge south $east_scan [expr {0.66 * $die_width}] [expr {0.96 * $die_width}]

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] != 1} { error "pin [$bterm getName] is placed [llength [$bterm getBPins]] times" }
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Rows stop short of the macros, so that no cell crowds their pins
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $row_halo_x \
    -halo_width_y $row_halo_y

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set core_area [expr {$core_width * $core_height}]
set side [expr {sqrt($sized_area / 1.5)}]
set report [open $reports/2_1_floorplan.txt w]
puts $report [format "%-34s %10.1f um2" "cell area with scan flops" $cell_area]
puts $report [format "%-34s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-34s %10.1f um2, %.1f x %.1f um" "outline of this netlist at 52%" \
    $sized_area $side [expr {1.5 * $side}]]
puts $report [format "%-34s %10.1f um2, %.3f x %.3f um" "core" $core_area $core_width $core_height]
puts $report [format "%-34s %10.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-34s %s" "keep-out" $keepout]
dict for {port pair} $tables {
    dict for {table inst} $pair {
        set box [$inst getBBox]
        puts $report [format "%-34s %8.3f %8.3f %s" "port $port $table table" \
            [to_um [$box xMin]] [to_um [$box yMin]] [$inst getOrient]]
    }
}
close $report

save_stage $build/2_1_floorplan.odb
