# Derivative tile outline from its planned cell area

source [file join [file dirname [info script]] spare_cells.tcl]

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Spare groups the placement adds: eight of the shared mix
set group_area 0.0
foreach {kind count} $::spare::kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$::spare::vt]
    set group_area [expr {$group_area + $count * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set spare_area [expr {8 * $group_area}]

# Core at 58% of JET_TILE_CELL_AREA (scan flops and spares in), 30 um wider than tall, so that
# the die comes out twice as wide as tall with a 70 um spine, 10 um channels and 5 um margins
if {![info exists ::env(JET_TILE_CELL_AREA)]} {
    error "JET_TILE_CELL_AREA is not set"
}
set cell_area $::env(JET_TILE_CELL_AREA)
set excess 30.0
set core_area [expr {$cell_area / 0.58}]
set height [expr {(sqrt($excess * $excess + 4.0 * $core_area) - $excess) / 2.0}]
set width [expr {$core_area / $height}]
set ::env(JET_TILE_CORE) [format "%.3f %.3f" $width $height]

puts [format "Planned tile: cell area %.1f um2, of which the spare groups take %.1f, core %.3f x %.3f um" \
    $cell_area $spare_area $width $height]

source [file join [file dirname [info script]] floorplan.tcl]
