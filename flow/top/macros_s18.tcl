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
set bank_gap 1.08
set bank_halo 1.0
set keepout_west [expr {$keepout_x - $::outline::gcell}]
set keepout_east [expr {$keepout_x + $keepout_size + $::outline::gcell}]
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
