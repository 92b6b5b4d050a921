# Tiles, region banks and jet buffer, placed from the data flow

source [file join [file dirname [info script]] outline.tcl]
namespace upvar ::outline tile_width tile_width tile_height tile_height north_y north_y \
    south_y south_y spine_low spine_low spine_high spine_high die_width die_width \
    margin margin keepout_x keepout_x keepout_y keepout_y keepout_size keepout_size

set block [ord::get_db_block]

# Tiles: u_tile0..3 in the north row west to east, u_tile4..7 mirrored in the south row,
# so that every tile's pins face the spine
for {set column 0} {$column < 4} {incr column} {
    set x [::outline::column_x $column]
    place_macro -macro_name u_tile$column -location [list $x $north_y] -orientation R0
    place_macro -macro_name u_tile[expr {$column + 4}] -location [list $x $south_y] -orientation MX
}

# Region banks sit on the spine edge under their tile's list pins, with their pins facing
# west and room on that side for the bank logic. The north and south banks of a column are
# staggered so that no x position has two of them, and none may share an x position with
# the keep-out.
set bank_gap 1.08
set bank_halo 1.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "fakeregfile_64x64"} {
        continue
    }
    if {![regexp {region_g\\?\[([0-7])\\?\]} [$inst getName] -> region]} {
        error "region bank [$inst getName] has no region index in its name"
    }
    set column_x [::outline::column_x [expr {$region % 4}]]
    set bank_width [expr {double([[$inst getMaster] getWidth]) / [$block getDbUnitsPerMicron]}]
    set bank_height [expr {double([[$inst getMaster] getHeight]) / [$block getDbUnitsPerMicron]}]
    if {$region < 4} {
        set x [expr {$column_x + 0.25 * $tile_width}]
        set y [expr {$spine_high - $bank_gap - $bank_height}]
    } else {
        set x [expr {$column_x + 0.45 * $tile_width}]
        set y [expr {$spine_low + $bank_gap}]
    }
    if {$::outline::keepout_on && $x < $keepout_x + $keepout_size + $bank_halo && $x + $bank_width + $bank_halo > $keepout_x} {
        error [format "region bank %d at x %.2f um shares x with the keep-out at %.2f um" $region $x $keepout_x]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Jet buffer at the east end, the north chain's memory on the north side of the spine and
# the south chain's on the south side, pins west towards the collection logic. The two are
# staggered so that the merge's wires pass between them to the east pins.
set north_buffer_x [expr {$die_width - $margin - 12.0}]
set south_buffer_x [expr {$die_width - $margin - 28.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set buffer_height [expr {double([[$inst getMaster] getHeight]) / [$block getDbUnitsPerMicron]}]
    if {[string match *north* [$inst getName]]} {
        set x $north_buffer_x
        set y [expr {$spine_high - $bank_gap - $buffer_height}]
    } elseif {[string match *south* [$inst getName]]} {
        set x $south_buffer_x
        set y [expr {$spine_low + $bank_gap}]
    } else {
        error "jet buffer memory [$inst getName] is neither north nor south"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Keep-out for the process and thermal monitor: no rows, no cells, and no wires on M1 to M7.
# The rows under it are cut, because the tap cells would otherwise land inside it.
# Its edges are widened to the global router's grid: a gcell that the keep-out covers in part
# keeps too few tracks for the wires that turn round its corners.
if {$::outline::keepout_on} {
    set dbu [$block getDbUnitsPerMicron]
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
    puts [format "Keep-out: %.2f %.2f to %.2f %.2f um" \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
} else {
    puts "Keep-out: off"
}

# Every macro stays where it is put
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
