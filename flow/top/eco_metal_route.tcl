# Scratch routing of a metal-only change

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]

set handle [open $::env(ECO_ROUTES)]
set routes [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
foreach name $routes {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in $::env(ECO_SCRATCH_DEF)"
    }
    if {[$net getWire] ne "NULL"} {
        error "net $name already has wires"
    }
}

# Every net but the changed ones is held as special wiring, which the router neither rips up nor
# moves. The boxes are marked as stripes, because the router widens the ends of an unmarked box
# by half its width.
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $routes [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] STRIPE
            } else {
                set x1 [$shape xMin]
                set y1 [$shape yMin]
                set x2 [$shape xMax]
                set y2 [$shape yMax]
                # The router reads a box as a centre line and a width, which needs one even side
                if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
                    incr x2
                }
                odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held with $boxes boxes, [llength $routes] to route on $::env(ECO_LAYERS)"

lassign $::env(ECO_LAYERS) bottom top
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(ECO_ROUTE_DRC) -verbose 1
write_def $::env(ECO_ROUTED_DEF)
