# Signal pins on the south edge, facing the spine, grouped by interface from west to east:
# the list input beside the region bank, the clocks, the jet output, then the ring and scan.

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set groups {
    {0.00 0.40 {list_* cfg_take rst_n tile_id*}}
    {0.40 0.46 {clk scan_en}}
    {0.46 0.80 {jet_*}}
    {0.80 1.00 {ring_* scan_in* scan_out*}}
}

set placed {}
foreach group $groups {
    lassign $group from to patterns
    set names [lmap port [get_ports $patterns] { get_name $port }]
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]] \
        -pin_names $names
    lappend placed {*}$names
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK} && [$bterm getName] ni $placed} {
        error "port [$bterm getName] is in no pin group"
    }
}
puts "Pins on the south edge: [llength $placed]"
