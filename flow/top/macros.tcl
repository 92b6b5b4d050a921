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
# staggered so that no x position has two of them. In the keep-out's column both go to the
# column's west side, clear of the keep-out.
set keepout_column [expr {int(($keepout_x + $keepout_size / 2 - $margin) / ($tile_width + 10.0))}]
set bank_gap 1.08
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "fakeregfile_64x64"} {
        continue
    }
    if {![regexp {region_g\\?\[([0-7])\\?\]} [$inst getName] -> region]} {
        error "region bank [$inst getName] has no region index in its name"
    }
    set column [expr {$region % 4}]
    set column_x [::outline::column_x $column]
    set bank_height [expr {double([[$inst getMaster] getHeight]) / [$block getDbUnitsPerMicron]}]
    if {$column == $keepout_column} {
        set offsets {4.0 16.0}
    } else {
        set offsets [list [expr {0.25 * $tile_width}] [expr {0.45 * $tile_width}]]
    }
    if {$region < 4} {
        set x [expr {$column_x + [lindex $offsets 0]}]
        set y [expr {$spine_high - $bank_gap - $bank_height}]
    } else {
        set x [expr {$column_x + [lindex $offsets 1]}]
        set y [expr {$spine_low + $bank_gap}]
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

# Keep-out for the process and thermal monitor: no cells, and no wires on M1 to M7
set x1 $keepout_x
set y1 $keepout_y
set x2 [expr {$keepout_x + $keepout_size}]
set y2 [expr {$keepout_y + $keepout_size}]
create_blockage -region [list $x1 $y1 $x2 $y2]
set dbu [$block getDbUnitsPerMicron]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
puts [format "Keep-out: %.2f %.2f to %.2f %.2f um, column %d" $x1 $y1 $x2 $y2 $keepout_column]

# Every macro stays where it is put
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
