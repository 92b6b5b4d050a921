# Top outline: two rows of four tiles around the spine

source [file join [file dirname [info script]] outline.tcl]
namespace upvar ::outline die_width die_width die_height die_height row row spine spine tile_width tile_width tile_height tile_height

set core_margin [expr {4 * $row}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Top outline: tile %.3f x %.3f um, spine %.2f um, die %.3f x %.3f um (%.2f to 1)" \
    $tile_width $tile_height $spine $die_width $die_height [expr {$die_width / $die_height}]]
