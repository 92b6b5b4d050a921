# Placed top of the 18-slot derivative against its floorplan targets (openroad: TOP_DEF,
# TOP_CONFIG, TILE_LEF)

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

# Outline from the tile: 5 um margins round the rows of tiles and the spine W/2 - 2h - 2m, at
# least 60 um, each within a row of the rounding
set tile_box [[lindex $tiles 0] getBBox]
set tile_height [um [$tile_box getDY]]
set margins [list [um [expr {[$tile_box xMin] - [$die xMin]}]] \
    [um [expr {[$die xMax] - [[[lindex $tiles 3] getBBox] xMax]}]] \
    [um [expr {[$die yMax] - [$tile_box yMax]}]] \
    [um [expr {[[[lindex $tiles 4] getBBox] yMin] - [$die yMin]}]]]
set wide_margins [lmap margin $margins { expr {abs($margin - 5.0) > 0.3 ? $margin : [continue]} }]
check {![llength $wide_margins]} [format "margins west, east, north and south %.2f %.2f %.2f %.2f um (5)" {*}$margins]
set spine [um [expr {$spine_high - $spine_low}]]
set planned_spine [expr {max(60.0, [um [$die dx]] / 2 - 2 * $tile_height - 10.0)}]
check {abs($spine - $planned_spine) <= 0.27} [format "spine %.2f um high (W/2 - 2h - 2m %.2f, at least 60)" $spine $planned_spine]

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

    # Place from the power map: the window that the flow settings give (JET_KEEPOUT_X, its
    # west edge), centred on the spine's height, both within a gcell of the global router
    set gcell 0.57
    check {[dict exists $settings JET_KEEPOUT_X]} "flow settings give the keep-out's window (JET_KEEPOUT_X)"
    set window_x [expr {[dict exists $settings JET_KEEPOUT_X] ? [dict get $settings JET_KEEPOUT_X] : 0.0}]
    set east_edge [expr {round(($window_x + 25.0) * $dbu)}]
    set place "the window's east edge"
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

# Region banks: in the spine under their tile's column, pins west. Every memory is a fakeregfile_128x64, the banks named by their region.
set banks {}
set buffers {}
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeregfile_* $master] && $master ne "fakeregfile_128x64"} {
        lappend others [$inst getName]
    } elseif {$master eq "fakeregfile_128x64"} {
        if {[regexp {region_g\\?\[([0-7])\\?\]} [$inst getName] -> region]} {
            dict set banks $region $inst
        } else {
            lappend buffers $inst
        }
    }
}
check {![llength $others]} "[llength $others] memories of another kind than fakeregfile_128x64 [lrange $others 0 3]"
check {[dict size $banks] == 8} "[dict size $banks] region banks (8)"

# A north bank stands a quarter of the tile width from its column's west side and a south bank
# 0.45 of it, both 2.7 um from their spine edge. The banks of the keep-out's column move west
# together, by the same distance, to clear it. Where a north bank would stand within 10 um east
# of the keep-out, the banks move east instead: the north bank past the tile's list pins and at
# least 10 um from the keep-out, the south bank 0.2 of the tile width east of it as elsewhere.
# Memories stand on a 0.432 um grid that gives their pins clean access, so a bank may sit up to
# 0.27 um off its place (half the grid, and the tile's own placement on the 0.054 um sites).
set list_pins_east 0
foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
    if {[string match list_* [$mterm getName]]} {
        set list_pins_east [expr {max($list_pins_east, [[$mterm getBBox] xMax])}]
    }
}
set moved {}
dict for {region inst} $banks {
    set box [$inst getBBox]
    set tile_box [[lindex $tiles $region] getBBox]
    check {[$box xMin] >= [$tile_box xMin] && [$box xMax] <= [$tile_box xMax] && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high} \
        "bank $region in the spine within u_tile$region's column"
    check {[$inst getOrient] eq "R0"} "bank $region [$inst getOrient] (R0, pins west)"
    if {$keepout ne "NULL"} {
        check {[$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]} "bank $region clear of the keep-out's x range"
    }
    set share [expr {$region < 4 ? 0.25 : 0.45}]
    set offset [expr {[um [expr {[$box xMin] - [$tile_box xMin]}]] - $share * [um [$tile_box getDX]]}]
    if {$region < 4} {
        set edge [expr {abs([um [expr {$spine_high - [$box yMax]}]] - 2.7) <= 0.054}]
    } else {
        set edge [expr {abs([um [expr {[$box yMin] - $spine_low}]] - 2.7) <= 0.054}]
    }
    check {$edge} "bank $region 2.7 um from its spine edge"
    if {abs($offset) <= 0.27} {
        check 1 [format "bank %d at %.2f of the tile width from its column's west side" $region $share]
    } else {
        dict set moved $region $offset
    }
}
foreach column {0 1 2 3} {
    if {![dict exists $moved $column] && ![dict exists $moved [expr {$column + 4}]]} {
        continue
    }
    set north [expr {[dict exists $moved $column] ? [dict get $moved $column] : 0.0}]
    set south [expr {[dict exists $moved [expr {$column + 4}]] ? [dict get $moved [expr {$column + 4}]] : 0.0}]
    set column_low [[[lindex $tiles $column] getBBox] xMin]
    set column_high [expr {[[[lindex $tiles $column] getBBox] xMax] + ($column < 3 ? [[[lindex $tiles [expr {$column + 1}]] getBBox] xMin] - [[[lindex $tiles $column] getBBox] xMax] : 0)}]
    set keepout_here [expr {$keepout ne "NULL" && [$keepout xMin] < $column_high && [$keepout xMax] > $column_low}]
    if {$north < 0} {
        check {$keepout_here && abs($north - $south) <= 0.44} \
            [format "banks %d and %d moved %.2f and %.2f um from their usual place, together and west of the keep-out in their column" \
            $column [expr {$column + 4}] $north $south]
        continue
    }
    set north_box [[dict get $banks $column] getBBox]
    set south_box [[dict get $banks [expr {$column + 4}]] getBBox]
    set room [expr {$keepout eq "NULL" ? -1 : [um [expr {[$north_box xMin] - [$keepout xMax]}]]}]
    set past_pins [expr {[$north_box xMin] >= $column_low + $list_pins_east - round(0.27 * $dbu)}]
    set beside [expr {abs([um [expr {[$south_box xMin] - [$north_box xMin]}]] - 0.2 * [um [[[lindex $tiles $column] getBBox] getDX]]) <= 0.44}]
    check {$keepout_here && $room >= 10.0 && $past_pins && $beside} \
        [format "banks %d and %d moved %.2f and %.2f um east, the north bank %.2f um from the keep-out (at least 10) and %.2f um from the tile's west side (list pins end at %.2f), the south bank %.2f um east of it (0.2 of the tile width)" \
        $column [expr {$column + 4}] $north $south $room [um [expr {[$north_box xMin] - $column_low}]] [um $list_pins_east] \
        [um [expr {[$south_box xMin] - [$north_box xMin]}]]]
}
# Jet buffer: two memories in the spine's east eighth. No x position has two memories, so the
# banks of a column and the two jet memories are staggered.
check {[llength $buffers] == 2} "[llength $buffers] jet buffer memories (2)"
foreach inst $buffers {
    set box [$inst getBBox]
    check {[$box xMin] >= [$die xMax] - [$die dx] / 8 && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high} "[$inst getName] at the spine's east end"
}
set memories [concat [dict values $banks] $buffers]
set shared {}
foreach first $memories {
    foreach second $memories {
        if {[$first getId] < [$second getId]} {
            set one [$first getBBox]
            set two [$second getBBox]
            if {[$one xMax] > [$two xMin] && [$one xMin] < [$two xMax]} {
                lappend shared "[$first getName] [$second getName]"
            }
        }
    }
}
check {![llength $shared]} "[llength $shared] pairs of memories that share an x position [lrange $shared 0 1]"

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
