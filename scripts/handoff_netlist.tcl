# Final netlists of a level, with and without its physical-only cells: HANDOFF_ODB, HANDOFF_NETLIST

read_db $::env(HANDOFF_ODB)

# Fill, taps and decaps carry no logic, so the logical netlist leaves their masters out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
            || [string match DECAP* $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
            lappend physical $name
        }
    }
}
set used 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr used
    }
}
puts "physical-only masters: [llength $physical], instances: $used"

write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)_physical.v
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST).v
