# Top geometry from the tile's size, shared by the floorplan, macro and pin scripts.
# The flow sources hooks inside a procedure, so the figures live in their own namespace.

namespace eval ::outline {
    set db [ord::get_db]
    set tile_master [$db findMaster jet_tile]
    if {$tile_master eq "NULL"} {
        error "no jet_tile abstract among the LEFs"
    }
    variable dbu [[$db getTech] getDbUnitsPerMicron]
    variable tile_width [expr {double([$tile_master getWidth]) / $dbu}]
    variable tile_height [expr {double([$tile_master getHeight]) / $dbu}]

    # Channels between tiles, margin to the die edge, and the spine between the rows. The
    # spine is sized for a die twice as wide as tall, but never under 60 um, which two
    # staggered 28 um banks beside the 25 um keep-out need.
    variable channel 10.0
    variable margin 5.0
    variable row 0.270
    variable site 0.054
    # Global router gcell on this platform
    variable gcell 0.57
    variable die_width [expr {4 * $tile_width + 3 * $channel + 2 * $margin}]
    set die_width [expr {ceil($die_width / $site) * $site}]
    variable spine [expr {max(60.0, $die_width / 2 - 2 * $tile_height - 2 * $margin)}]
    set spine [expr {ceil($spine / $row) * $row}]
    variable die_height [expr {2 * $tile_height + $spine + 2 * $margin}]
    set die_height [expr {ceil($die_height / $row) * $row}]

    # Rows of tiles: north touches the spine from above, south from below
    variable south_y $margin
    variable spine_low [expr {$margin + $tile_height}]
    variable spine_high [expr {$spine_low + $spine}]
    variable north_y $spine_high
    variable spine_middle [expr {($spine_low + $spine_high) / 2}]

    # Keep-out for the process and thermal monitor: 25 um square, centred on the spine's height,
    # with its east edge in the middle of the channel east of column 0. That is the hottest
    # window of the spine west of centre clear of the banks and the clock trunk.
    variable keepout_size 25.0
    variable keepout_x [expr {$margin + $tile_width + $channel / 2 - $keepout_size}]
    variable keepout_y [expr {$spine_middle - $keepout_size / 2}]

    # A speed grade whose own power map puts the hottest clear window elsewhere gives that
    # window's west edge (JET_KEEPOUT_X, um)
    if {[info exists ::env(JET_KEEPOUT_X)]} {
        set keepout_x $::env(JET_KEEPOUT_X)
    }

    # JET_KEEPOUT=off leaves the keep-out out, for a power map of the spine without it
    variable keepout_on [expr {![info exists ::env(JET_KEEPOUT)] || $::env(JET_KEEPOUT) ne "off"}]

    proc column_x {column} {
        variable margin
        variable tile_width
        variable channel
        expr {$margin + $column * ($tile_width + $channel)}
    }
}
