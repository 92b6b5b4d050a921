# Tile outline, sized from the cell area as placed

# The floorplan's timing repair would otherwise swap cells to RVT and the barred sizes.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area with every plain flop counted as the scan flop that replaces it
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Core at 58% utilisation. Eight tiles in two rows around the spine make a die twice as wide as
# tall only if each core is 30 um wider than it is tall, from the spine height, channels and margins.
set utilisation 0.58
set excess 30.0
set core_area [expr {$cell_area / $utilisation}]
set height [expr {(sqrt($excess * $excess + 4.0 * $core_area) - $excess) / 2.0}]
set width [expr {$core_area / $height}]

# A speed grade is a drop-in for the released tile, so it takes the released core as given
# (JET_TILE_CORE, width and height in um) in place of the one that its own cell area gives.
if {[info exists ::env(JET_TILE_CORE)]} {
    lassign $::env(JET_TILE_CORE) width height
}

# Snap to rows and sites
set row 0.270
set site 0.054
set height [expr {ceil($height / $row) * $row}]
set width [expr {ceil($width / $site) * $site}]

# Four rows of margin round the core keep the edge pins clear of the rails
set margin [expr {4 * $row}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $width}] [expr {$margin + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Tile outline: %d flops, cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $flops $cell_area $width $height $die_width $die_height]
