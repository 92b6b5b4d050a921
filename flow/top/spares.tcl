# Spare groups on a grid along the spine, then the scan segments

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] .. tile spare_cells.tcl]
namespace upvar ::outline spine_low spine_low spine_high spine_high spine_middle spine_middle \
    die_width die_width margin margin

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
::spare::insert $points [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet]
::spare::report

source [file join [file dirname [info script]] scan_stitch.tcl]
