# Placed top against its floorplan targets (openroad: TOP_DEF, TOP_CONFIG, TILE_LEF)

set failures 0
proc check {condition text} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# Flow settings. A grade's configuration includes the base one from its own folder and
# overrides some of its settings.
proc read_settings {path} {
    set settings {}
    set config [open $path]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^include\s+.*?([\w.]+\.mk)\s*$} $line -> base]} {
            set settings [dict merge $settings [read_settings [file join [file dirname $path] $base]]]
        } elseif {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
    return $settings
}
set settings [read_settings $::env(TOP_CONFIG)]
check {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} "flow routes signals up to [dict get $settings MAX_ROUTING_LAYER] (M7)"

# Layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_64x64.lef
read_lef $platform/fakeregfile_128x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Outline: about twice as wide as tall
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check {$ratio >= 1.9 && $ratio <= 2.1} [format "die %.2f x %.2f um, %.2f to 1 (about 2)" [um [$die dx]] [um [$die dy]] $ratio]

# Tiles: u_tile0..3 north west to east in R0, u_tile4..7 south in MX, touching the spine
set tiles {}
for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst u_tile$index]
    check {$inst ne "NULL" && [[$inst getMaster] getName] eq "jet_tile"} "u_tile$index is a jet_tile"
    lappend tiles $inst
}
set north_low [[[lindex $tiles 0] getBBox] yMin]
set south_high [[[lindex $tiles 4] getBBox] yMax]
for {set index 0} {$index < 8} {incr index} {
    set inst [lindex $tiles $index]
    set box [$inst getBBox]
    if {$index < 4} {
        check {[$inst getOrient] eq "R0" && [$box yMin] == $north_low} "u_tile$index in the north row, [$inst getOrient] (R0)"
    } else {
        check {[$inst getOrient] eq "MX" && [$box yMax] == $south_high} "u_tile$index in the south row, [$inst getOrient] (MX)"
    }
    if {$index % 4} {
        set west [[[lindex $tiles [expr {$index - 1}]] getBBox] xMax]
        set channel [um [expr {[$box xMin] - $west}]]
        check {$channel > 0 && $channel <= 12.0} [format "channel west of u_tile%d %.2f um (at most 12)" $index $channel]
    }
}
set spine_low $south_high
set spine_high $north_low

# Keep-out: 25 x 25 um in the spine, west of centre, no cells, rows or wires on M1 to M7
set keepout NULL
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && [um [$box getDX]] >= 25.0 && [um [$box getDY]] >= 25.0} {
        set keepout $box
    }
}
check {$keepout ne "NULL"} "a placement blockage of at least 25 x 25 um"
if {$keepout ne "NULL"} {
    set centre [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
    check {$centre < ([$die xMin] + [$die xMax]) / 2} [format "keep-out centre at %.1f um, west of the die's centre" [um $centre]]
    check {[$keepout yMin] >= $spine_low && [$keepout yMax] <= $spine_high} "keep-out inside the spine"

    # Place from the power map: east edge in the middle of the channel east of column 0, or
    # the grade's own window (JET_KEEPOUT_X), centred on the spine's height, both within a
    # gcell of the global router
    set gcell 0.57
    if {[dict exists $settings JET_KEEPOUT_X]} {
        set east_edge [expr {round(([dict get $settings JET_KEEPOUT_X] + 25.0) * $dbu)}]
        set place "the grade's window edge"
    } else {
        set east_edge [expr {([[[lindex $tiles 0] getBBox] xMax] + [[[lindex $tiles 1] getBBox] xMin]) / 2}]
        set place "the channel middle east of column 0"
    }
    set offset [um [expr {[$keepout xMax] - $east_edge}]]
    check {abs($offset) <= $gcell} [format "keep-out east edge at %.2f um, %.2f um from %s (at most %.2f)" \
        [um [$keepout xMax]] $offset $place $gcell]
    set height_offset [um [expr {([$keepout yMin] + [$keepout yMax] - $spine_low - $spine_high) / 2}]]
    check {abs($height_offset) <= $gcell} [format "keep-out %.2f um off the spine's centre line (at most %.2f)" $height_offset $gcell]

    # The clock trunk runs 15 um north of the spine's centre line. Its buffers come in with the
    # clock tree, so a placed layout is held to the trunk's row alone.
    set trunk_y [expr {($spine_low + $spine_high) / 2 + 15.0 * $dbu}]
    check {[$keepout yMax] + $dbu <= $trunk_y} [format "keep-out top %.2f um, at least 1 um below the clock trunk's row at %.2f um" \
        [um [$keepout yMax]] [um $trunk_y]]
    set trunk_cells 0
    set trunk_inside {}
    foreach inst [$block getInsts] {
        if {![string match clk_trunk_* [$inst getName]] && ![string match clk_tap_* [$inst getName]]} {
            continue
        }
        incr trunk_cells
        set box [$inst getBBox]
        if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] - $dbu && [$box yMin] < [$keepout yMax] + $dbu} {
            lappend trunk_inside [$inst getName]
        }
    }
    if {$trunk_cells} {
        check {$trunk_cells == 9 && ![llength $trunk_inside]} "$trunk_cells clock trunk buffers (9), [llength $trunk_inside] within 1 um of the keep-out $trunk_inside"
    }
    set layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax] && [$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMax]} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        check {$layer in $layers} "keep-out blocks wires on $layer"
    }
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
            lappend inside [$inst getName]
        }
    }
    check {![llength $inside]} "[llength $inside] instances inside the keep-out [lrange $inside 0 3]"
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
            incr rows
        }
    }
    check {$rows == 0} "$rows rows under the keep-out"
}

# Region banks: in the spine under their tile's column, pins west, north and south staggered
set banks {}
set buffers {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 {
            if {[regexp {region_g\\?\[([0-7])\\?\]} [$inst getName] -> region]} {
                dict set banks $region $inst
            }
        }
        fakeregfile_128x64 {
            lappend buffers $inst
        }
    }
}
check {[dict size $banks] == 8} "[dict size $banks] region banks (8)"
dict for {region inst} $banks {
    set box [$inst getBBox]
    set tile_box [[lindex $tiles $region] getBBox]
    check {[$box xMin] >= [$tile_box xMin] && [$box xMax] <= [$tile_box xMax] && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high} \
        "bank $region in the spine within u_tile$region's column"
    check {[$inst getOrient] eq "R0"} "bank $region [$inst getOrient] (R0, pins west)"
    if {$keepout ne "NULL"} {
        check {[$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]} "bank $region clear of the keep-out's x range"
    }
    if {$region < 4 && [dict exists $banks [expr {$region + 4}]]} {
        set other [[dict get $banks [expr {$region + 4}]] getBBox]
        check {[$box xMax] <= [$other xMin] || [$box xMin] >= [$other xMax]} "banks $region and [expr {$region + 4}] staggered"
    }
}

# Jet buffer: two memories in the spine's east eighth
check {[llength $buffers] == 2} "[llength $buffers] jet buffer memories (2)"
foreach inst $buffers {
    set box [$inst getBBox]
    check {[$box xMin] >= [$die xMax] - [$die dx] / 8 && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high} "[$inst getName] at the spine's east end"
}

# Pins by edge: lanes, vertex, clock and reset west; jet lane east; ring and scan south
set misplaced {}
set counts {west 0 east 0 south 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    switch -glob -- $name {
        lane_* - pv_* - clk - rst_n { set edge west }
        jet_* { set edge east }
        default { set edge south }
    }
    foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set ok [switch $edge {
            west { expr {[$box xMin] == [$die xMin]} }
            east { expr {[$box xMax] == [$die xMax]} }
            south { expr {[$box yMin] == [$die yMin]} }
        }]
        if {$ok && [[$box getTechLayer] getRoutingLevel] <= [[$tech findLayer M7] getRoutingLevel]} {
            dict incr counts $edge
        } else {
            lappend misplaced $name
        }
    }
}
check {![llength $misplaced]} "pins: [dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Cells: scan flops only, SLVT at most 28%
set cells 0
set slvt 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match DFF* [$master getName]]} {
        incr plain_flops
    }
}
set share [expr {100.0 * $slvt / max(1, $cells)}]
check {$share <= 28.0} [format "SLVT %.1f%% of %d cells (at most 28%%)" $share $cells]
check {$plain_flops == 0} "$plain_flops flops without scan"

# No signal wire above M7, read from the DEF's regular nets, where each routed segment
# names its layer after ROUTED or NEW
set top_level [[$tech findLayer M7] getRoutingLevel]
set high 0
set def [open $::env(TOP_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level > $top_level} {
                incr high
            }
        }
    }
}
close $def
check {$high == 0} "$high signal wire shapes above M7"

# Scan: 16 clk chains, each a tile's chain and then a top segment, and one ring_clk chain
# through every tile in turn and then the top's ring registers; scan_en reaches its pins
# through buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Chain ends on a net, through buffers and inverters: scan inputs of flops, tile scan inputs
# and scan output ports
proc chain_ends {net} {
    set ends {}
    set pending [list $net]
    while {[llength $pending]} {
        set next {}
        foreach net $pending {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend ends [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} {
                    lappend ends [list flop $inst]
                } elseif {$master eq "jet_tile" && [string match scan_in* $pin]} {
                    lappend ends [list tile "[$inst getName]/$pin"]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set pending $next
    }
    return $ends
}

# Follow one chain from a net until it leaves the top's flops; returns the flop count, the
# clocks met and where it ended
proc follow {net} {
    set flops 0
    set clocks {}
    set last NULL
    while 1 {
        set ends [chain_ends $net]
        if {[llength $ends] != 1} {
            return [list $flops $clocks [list fork [llength $ends]]]
        }
        lassign [lindex $ends 0] kind target
        if {$kind ne "flop"} {
            if {$last ne "NULL" && [string match *meta_q* [$last getName]]} {
                return [list $flops $clocks [list synchroniser [$last getName]]]
            }
            return [list $flops $clocks [lindex $ends 0]]
        }
        set last $target
        incr flops
        set clock [clock_root [$target findITerm CLK]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        if {$flops > 100000} {
            return [list $flops $clocks loop]
        }
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list $flops $clocks open]
        }
    }
}

set chains 0
for {set chain 0} {$chain < 17} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        check 0 "scan_in\[$chain\] exists"
        continue
    }
    if {$chain < 16} {
        set tile u_tile[expr {$chain / 2}]
        set tile_chain [expr {$chain % 2}]
        set clock clk
    } else {
        set tile u_tile0
        set tile_chain 2
        set clock ring_clk
    }
    set end [chain_ends [$input getNet]]
    set ok [expr {$end eq [list [list tile "$tile/scan_in\[$tile_chain\]"]]}]

    # Through the tiles: a clk chain leaves its tile for the top segment, the ring_clk chain
    # passes every tile from u_tile0 to u_tile7 before it
    set tiles [expr {$chain < 16 ? [list [string range $tile 6 end]] : {0 1 2 3 4 5 6 7}}]
    set flops 0
    set clocks {}
    foreach index $tiles {
        set output [[$block findInst u_tile$index] findITerm "scan_out\[$tile_chain\]"]
        if {$chain < 16 || $index == 7} {
            lassign [follow [$output getNet]] flops clocks end
            set ok [expr {$ok && $flops > 0 && $clocks eq [list $clock] && $end eq [list port "scan_out\[$chain\]"]}]
        } else {
            set ends [chain_ends [$output getNet]]
            if {$ends ne [list [list tile "u_tile[expr {$index + 1}]/scan_in\[2\]"]]} {
                set ok 0
                set end [list from u_tile$index/scan_out\[$tile_chain\] $ends]
            }
        }
    }
    check {$ok} "scan chain $chain: tiles [join $tiles ,], then $flops top flops on [join $clocks ,] ($end)"
    incr chains $ok
}
check {$chains == 17} "$chains scan chains of 17 (16 on clk, 1 on ring_clk)"

set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
set reached 0
set buffers 0
set pending [list [[$block findBTerm scan_en] getNet]]
set port_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
while {[llength $pending]} {
    set next {}
    foreach net $pending {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
                incr reached
            } elseif {[regexp {^BUF} $master]} {
                incr buffers
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set pending $next
}
check {$reached == $flop_count && $buffers > 0 && $port_loads <= 4} \
    "scan_en reaches $reached of $flop_count scan enables through $buffers buffers, $port_loads loads at the port"

if {$failures} {
    puts "TOP FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "TOP FLOORPLAN CHECK PASSED"
