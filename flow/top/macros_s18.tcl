# Tiles, region banks and jet buffer of the derivative, placed from the data flow. Every memory
# is a fakeregfile_128x64, so the banks are told from the jet buffer by name.

source [file join [file dirname [info script]] outline.tcl]
namespace upvar ::outline tile_width tile_width north_y north_y south_y south_y \
    spine_low spine_low spine_high spine_high spine_middle spine_middle die_width die_width \
    margin margin keepout_x keepout_x keepout_y keepout_y keepout_size keepout_size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tiles: u_tile0..3 in the north row west to east, u_tile4..7 mirrored in the south row,
# so that every tile's pins face the spine
for {set column 0} {$column < 4} {incr column} {
    set x [::outline::column_x $column]
    place_macro -macro_name u_tile$column -location [list $x $north_y] -orientation R0
    place_macro -macro_name u_tile[expr {$column + 4}] -location [list $x $south_y] -orientation MX
}

# Memories by job
set banks {}
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    if {[regexp {region_g\\?\[([0-7])\\?\]} [$inst getName] -> region]} {
        dict set banks $region $inst
    } elseif {[regexp {north|south} [$inst getName]]} {
        lappend buffers $inst
    } else {
        error "memory [$inst getName] is neither a region bank nor a jet buffer memory"
    }
}
if {[dict size $banks] != 8 || [llength $buffers] != 2} {
    error "[dict size $banks] region banks and [llength $buffers] jet buffer memories, not 8 and 2"
}
set memory_width 8.36
set memory_height 33.6

# Memory x on the site grid and 12 nm past an M5 track. The memories' signal pins are 24 nm
# squares on M4 at the west edge, with M4 supply stripes from 48 nm inside. At some offsets
# from the M5 tracks the router reaches a pin by a via whose M4 cover runs into the stripes:
# memories 24, 36, 42 and 44 nm past a track left 1,300 shorts and spacing errors that
# detailed routing never cleared, and those 6, 12 and 30 nm past one none.
proc memory_x {x} {
    expr {round(($x - 0.216) / 0.432) * 0.432 + 0.216}
}

# Region banks sit on the spine edge under their tile's list pins, pins west with room on that
# side for the bank logic, the north bank a quarter of the tile width from the column's west
# side and the south bank 0.45 of it, so that no x position has both. The keep-out shares no x
# position with a bank, so the banks of its column move west together until they clear it by
# the halo.
# Memories stand 2.7 um from their spine edge. The tiles' pins under a memory escape along
# that strip: at 1.08 um the global router overflowed it under every south bank, and at 2.16 um
# by a track or two under the two south banks over the tiles' jet data pins.
set bank_gap 2.7
set bank_halo 1.0
set keepout_west [expr {$keepout_x - $::outline::gcell}]
set keepout_east [expr {$keepout_x + $keepout_size + $::outline::gcell}]
# The keep-out's obstruction ends on the global router's grid (below). A bank east of it keeps
# at least pin_room between that edge and its pins.
set keepout_obstruction_east [expr {ceil(($keepout_x + $keepout_size) / $::outline::gcell) * $::outline::gcell}]
set pin_room 10.0

# East end of the tile's list pins, from its abstract
set list_pins_east 0
foreach mterm [[[ord::get_db] findMaster jet_tile] getMTerms] {
    if {[string match list_* [$mterm getName]]} {
        set list_pins_east [expr {max($list_pins_east, [[$mterm getBBox] xMax])}]
    }
}
set list_pins_east [expr {double($list_pins_east) / $dbu}]

for {set column 0} {$column < 4} {incr column} {
    set column_x [::outline::column_x $column]
    set north_x [expr {$column_x + 0.25 * $tile_width}]
    set south_x [expr {$column_x + 0.45 * $tile_width}]
    if {$::outline::keepout_on && $north_x < $keepout_east + $bank_halo
            && $south_x + $memory_width + $bank_halo > $keepout_west} {
        set shift [expr {$south_x + $memory_width + $bank_halo - $keepout_west}]
        set north_x [expr {$north_x - $shift}]
        set south_x [expr {$south_x - $shift}]
        if {$north_x < $column_x} {
            error [format "the banks of column %d cannot clear the keep-out at %.2f um" $column $keepout_x]
        }
        puts [format "Banks of column %d moved %.2f um west of their usual place, clear of the keep-out" \
            $column $shift]
    }
    # A bank whose pin edge faces the keep-out's east side from within pin_room moves east.
    # At 1.35 um, column 1's north bank left its pins a slot that the global router overflowed.
    # The north bank then goes just past the tile's list pins, because a bank over a run of
    # tile pins overflowed the strip between them (moved by 16 um, the north bank covered the 28
    # list pins). The south bank keeps its usual 0.2 tile widths east of the north bank, since
    # the two banks share 2.7 um of the spine's height and the south bank's pins face west.
    if {$::outline::keepout_on && $north_x >= $keepout_obstruction_east - $bank_halo
            && $north_x < $keepout_obstruction_east + $pin_room} {
        set moved_north [expr {max($column_x + $list_pins_east + 0.3, $keepout_obstruction_east + $pin_room)}]
        set moved_south [expr {$moved_north + 0.2 * $tile_width}]
        if {$moved_south + $memory_width > $column_x + $tile_width} {
            error [format "the banks of column %d cannot leave their pins %.1f um east of the keep-out" $column $pin_room]
        }
        puts [format "Banks of column %d moved %.2f and %.2f um east of their usual place, past the list pins and %.2f um clear of the keep-out" \
            $column [expr {$moved_north - $north_x}] [expr {$moved_south - $south_x}] [expr {$moved_north - $keepout_obstruction_east}]]
        set north_x $moved_north
        set south_x $moved_south
    }
    set north_x [memory_x $north_x]
    set south_x [memory_x $south_x]
    place_macro -macro_name [[dict get $banks $column] getName] \
        -location [list $north_x [expr {$spine_high - $bank_gap - $memory_height}]] -orientation R0
    place_macro -macro_name [[dict get $banks [expr {$column + 4}]] getName] \
        -location [list $south_x [expr {$spine_low + $bank_gap}]] -orientation R0
    puts [format "Banks %d and %d at x %.3f and %.3f um" $column [expr {$column + 4}] $north_x $south_x]
}

# Jet buffer at the east end, the north chain's memory on the north side of the spine and
# the south chain's on the south side, pins west towards the collection logic, staggered so
# that the merge's wires pass between them to the east pins
foreach inst $buffers {
    if {[string match *north* [$inst getName]]} {
        set x [expr {$die_width - $margin - 12.0}]
        set y [expr {$spine_high - $bank_gap - $memory_height}]
    } else {
        set x [expr {$die_width - $margin - 28.0}]
        set y [expr {$spine_low + $bank_gap}]
    }
    place_macro -macro_name [$inst getName] -location [list [memory_x $x] $y] -orientation R0
}

# Keep-out for the process and thermal monitor: no rows, no cells, and no wires on M1 to M7.
# The rows under it are cut, because the tap cells would otherwise land inside it. Its edges
# are widened to the global router's grid, because a gcell that it covers in part keeps too
# few tracks for the wires that turn round its corners.
if {$::outline::keepout_on} {
    set gcell [expr {round($::outline::gcell * $dbu)}]
    set x1 [expr {int(floor($keepout_x * $dbu / $gcell)) * $gcell}]
    set y1 [expr {int(floor($keepout_y * $dbu / $gcell)) * $gcell}]
    set x2 [expr {int(ceil(($keepout_x + $keepout_size) * $dbu / $gcell)) * $gcell}]
    set y2 [expr {int(ceil(($keepout_y + $keepout_size) * $dbu / $gcell)) * $gcell}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set pitch [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x [$box xMin]
        set row_y [$box yMin]
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($x1 - $row_x) / $pitch}]
        set east_x [expr {$row_x + (($x2 - $row_x + $pitch - 1) / $pitch) * $pitch}]
        set east_sites [expr {($row_end - $east_x) / $pitch}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
        }
    }
    create_blockage -region [list [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    }
    # A soft blockage of four gcells round it keeps the global placer's cells out of the band
    # in which the wires that turn round the keep-out run. In the first pass the gcells along
    # its west edge and at its corners overflowed where placement had filled that band like the
    # rest of the spine. A density limit there fails the legality check on the fixed end caps
    # and taps of the cut rows, which the band covers.
    set band [expr {4 * $gcell}]
    foreach {bx1 by1 bx2 by2} [list \
            [expr {$x1 - $band}] [expr {$y1 - $band}] $x1 [expr {$y2 + $band}] \
            $x2 [expr {$y1 - $band}] [expr {$x2 + $band}] [expr {$y2 + $band}] \
            $x1 [expr {$y1 - $band}] $x2 $y1 \
            $x1 $y2 $x2 [expr {$y2 + $band}]] {
        create_blockage -region [list [expr {double($bx1) / $dbu}] [expr {double($by1) / $dbu}] \
            [expr {double($bx2) / $dbu}] [expr {double($by2) / $dbu}]] -soft
    }
    puts [format "Keep-out: %.2f %.2f to %.2f %.2f um" \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
} else {
    puts "Keep-out: off"
}
puts [format "Spine: y %.2f to %.2f um, clock trunk at y %.2f um" $spine_low $spine_high [expr {$spine_middle + 15.0}]]

# Every macro stays where it is put
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
