# Spare groups on a four by two grid over the core, one flop of each on either clock, then the
# scan chains

source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set points {}
for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        lappend points [list [expr {$core_x + $core_width * ($column + 0.5) / 4}] \
            [expr {$core_y + $core_height * ($row + 0.5) / 2}] 2 {clk ring_clk}]
    }
}
::spare::insert $points [[$block findBTerm scan_en] getNet]
::spare::report

source [file join [file dirname [info script]] scan_stitch.tcl]
