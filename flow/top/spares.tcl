# Spare groups on a grid along the spine, then the scan segments

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] .. tile spare_cells.tcl]
namespace upvar ::outline spine_low spine_low spine_high spine_high spine_middle spine_middle \
    die_width die_width margin margin tile_width tile_width tile_height tile_height channel channel \
    south_y south_y north_y north_y

set block [ord::get_db_block]

# Columns 25 um apart, centred on the die, and three rows: 11 um inside each edge of the spine
# and on its centre line, which keeps the groups off the clock trunk 15 um north of it
set pitch 25.0
set columns [expr {int(ceil(($die_width - 2 * $margin) / $pitch))}]
set west [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set points {}
foreach y [list [expr {$spine_low + 11.0}] $spine_middle [expr {$spine_high - 11.0}]] {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$west + $column * $pitch}] $y]
    }
}
# The east end holds the merge, the numbering unit and the jet lane's registers, so the last
# columns get a second set of groups between the rows, and the short rows east of the north
# jet memory, beside the jet lane's pins, one more.
foreach x [list [expr {$die_width - $west - 2 * $pitch}] [expr {$die_width - $west - $pitch}] \
        [expr {$die_width - $west}]] {
    foreach y [list [expr {$spine_low + 23.0}] [expr {$spine_high - 23.0}]] {
        lappend points [list $x $y]
    }
}
lappend points [list [expr {$die_width - 4.0}] [expr {$spine_high - 17.0}] 3]

# The channels between the tiles and the strip along the south edge hold the ring node, the
# scan and ring ports and their wires, so each channel has a group at the middle of each row,
# and the strip one every 30 um under the middle tiles. The south ones carry ring_clk flops,
# because the ring's own logic lies there.
for {set column 0} {$column < 3} {incr column} {
    set x [expr {[::outline::column_x $column] + $tile_width + $channel / 2}]
    lappend points [list $x [expr {$south_y + $tile_height / 2}] 3 {ring_clk ring_clk}] \
        [list $x [expr {$north_y + $tile_height / 2}] 3]
}
for {set x 95.0} {$x < 250.0} {set x [expr {$x + 30.0}]} {
    lappend points [list $x [expr {$margin / 2}] 2 {ring_clk ring_clk}]
}

::spare::insert $points [[$block findBTerm scan_en] getNet]
::spare::report

source [file join [file dirname [info script]] scan_stitch.tcl]
