# Every signal port on the south edge, facing the spine

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
        lappend ports [$bterm getName]
    }
}
set_io_pin_constraint -region bottom:* -pin_names $ports
puts "Pins on the south edge: [llength $ports]"
