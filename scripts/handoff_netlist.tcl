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

# The top's grid has no supply pins of its own, so VDD and VSS become ports here, as in its
# abstract, for the netlist with supplies.
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
    }
}
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)_physical.v
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST).v
