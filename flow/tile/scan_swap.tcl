# Scan flops in place of the plain ones, after the floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan flop has the plain flop's D, CLK and QN, so each keeps its name, nets and place.
# Its scan input stays open until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan flops swapped in: $swapped"
