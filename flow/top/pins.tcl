# Top pins by edge: lanes and clock west, jet lane east, ring and scan south

source [file join [file dirname [info script]] outline.tcl]
namespace upvar ::outline channel channel spine_low spine_low spine_high spine_high

set block [ord::get_db_block]
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$bterm getName]
    switch -glob -- $name {
        lane_* - pv_* - clk - rst_n { lappend west $name }
        jet_* { lappend east $name }
        ring_* - scan_* { lappend south $name }
        default { error "port $name has no edge" }
    }
}

# West and east pins face the spine, where the feeder and the merge sit
set spine_span [format "%.2f-%.2f" $spine_low $spine_high]
set_io_pin_constraint -region left:$spine_span -pin_names $west
set_io_pin_constraint -region right:$spine_span -pin_names $east

# The ring node and the scan ports sit in the middle south channel, between u_tile5 and
# u_tile6; the pins spread 30 um either side of it along the margin.
set channel_middle [expr {[::outline::column_x 2] - $channel / 2}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" \
    [expr {$channel_middle - 30}] [expr {$channel_middle + 30}]] -pin_names $south
puts "Pins: [llength $west] west, [llength $east] east, [llength $south] south"
