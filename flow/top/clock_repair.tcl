# After the tree: constraints again, macro clock pins onto the register trees, timing repair

# Constraints again, now that the trees stand, so that the port budgets count from their mean
# arrival
set ::clock_tree_built 1
source $::env(JET_TOP_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Nets of a clock's tree ahead of any clock gate, each with its driver and the number of
# registers on it
proc tree_nets {port} {
    set block [ord::get_db_block]
    set nets {}
    set pending [list [list [[$block findBTerm $port] getNet] NULL]]
    while {[llength $pending]} {
        set next {}
        foreach entry $pending {
            lassign $entry net driver
            set flops 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    incr flops
                } elseif {[regexp {^(BUF|INV)} $master]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] $output]
                    }
                }
            }
            lappend nets [list $net $driver $flops]
        }
        set pending $next
    }
    return $nets
}

# Clock tree delay inside the tile, from its slow view. A table is listed by the pin's
# transition, and its fourth entry, at 20 ps, is about what the pin's own buffer gives.
proc insertion_delay {lib pin} {
    set text [read [set file [open $lib]]]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        set start [string first "pin($pin)" $text]
    }
    set block [string range $text $start [expr {$start + 20000}]]
    if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $block -> values]} {
        return 0.0
    }
    set values [split $values ,]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    return [lindex $values 3]
}

# Driver's place of a tree entry, and how far it lies from a point
proc distance {entry x y} {
    set box [[[lindex $entry 1] getInst] getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

proc pin_arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

# Mean arrival at a clock's registers
proc mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "direction == input && is_clock"] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / max(1, $count)}
}

# Each macro clock pin gets a buffer of its own beside it: a tile's view carries all of the
# tile's clock load on its pin, and a register file's two pins would slow the leaf that
# they joined. The buffer is fed from the net of the tree at which the pin, plus the clock tree
# delay inside the macro (from the tile's slow view, none in a register file), meets the mean
# arrival of the clock's registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trees [dict create clk [tree_nets clk] ring_clk [tree_nets ring_clk]]
set groups {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        fakeregfile_* { set pin_sets {clk {rclk wclk}} }
        jet_tile { set pin_sets {clk clk ring_clk ring_clk} }
        default { continue }
    }
    foreach {clock pins} $pin_sets {
        set iterms [lmap pin $pins { $inst findITerm $pin }]
        if {[[lindex $iterms 0] getNet] ne "NULL"} {
            continue
        }

        # Beside the first pin, just outside the macro's edge
        set box [[lindex $iterms 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set outline [$inst getBBox]
        set step [expr {$dbu}]
        set edges [list [expr {$x - [$outline xMin]}] [list [expr {-$step}] 0] \
            [expr {[$outline xMax] - $x}] [list $step 0] \
            [expr {$y - [$outline yMin]}] [list 0 [expr {-$step}]] \
            [expr {[$outline yMax] - $y}] [list 0 $step]]
        set nearest 1e12
        foreach {gap move} $edges {
            if {$gap < $nearest} {
                set nearest $gap
                lassign $move dx dy
            }
        }
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]

        set leaf {}
        foreach entry [dict get $trees $clock] {
            if {[lindex $entry 2] && [lindex $entry 1] ne "NULL" && ($leaf eq {} || [distance $entry $x $y] < [distance $leaf $x $y])} {
                set leaf $entry
            }
        }
        foreach iterm $iterms {
            $iterm connect [lindex $leaf 0]
        }
        set delay 0.0
        if {[[$inst getMaster] getName] eq "jet_tile"} {
            set delay [insertion_delay $::env(JET_TILE_LIB) [lindex $pins 0]]
        }
        lappend groups [list $inst $pins $clock $x $y $leaf $delay]
    }
}

estimate_parasitics -placement
set means [dict create clk [mean_arrival clk] ring_clk [mean_arrival ring_clk]]
foreach group $groups {
    lassign $group inst pins clock x y leaf delay
    set name [$inst getName]
    set first $name/[lindex $pins 0]
    # New names keep to plain characters, since escaped brackets in a net's name break the
    # parasitics file
    set plain [regsub -all {[^A-Za-z0-9_]+} $name _]
    set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
        -load_pins [get_pins [lmap pin $pins { string cat $name/$pin }]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${plain}_${clock}_driver -net_name ${plain}_${clock}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    set input [$buffer findITerm A]
    estimate_parasitics -placement
    set goal [expr {[dict get $means $clock] - $delay}]
    set stage [expr {[pin_arrival $first] - [pin_arrival [[[lindex $leaf 1] getInst] getName]/Y]}]

    # Nets whose arrival, plus the buffer's stage, comes nearest the goal, tried in turn
    set ranked {}
    foreach entry [dict get $trees $clock] {
        if {[lindex $entry 1] eq "NULL"} {
            continue
        }
        # A micron of wire to the buffer is taken as half a picosecond.
        set arrival [pin_arrival [[[lindex $entry 1] getInst] getName]/Y]
        lappend ranked [list [expr {abs($arrival + $stage - $goal) + 0.5 * [distance $entry $x $y] / $dbu}] [lindex $entry 0] [lindex $entry 1]]
    }
    # The buffer stands beside the driver of the net that feeds it and drives the long wire
    # to the pin itself, so that the balanced tree above it sees one short branch more.
    set best [lindex $leaf 0]
    set best_place [$buffer getLocation]
    set miss 1e12
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 9] {
        lassign $candidate score net driver
        $input disconnect
        $input connect $net
        set driver_box [[$driver getInst] getBBox]
        $buffer setLocation [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}] [$driver_box yMax]
        estimate_parasitics -placement
        set error [expr {abs([pin_arrival $first] - $goal)}]
        if {$error < $miss} {
            set miss $error
            set best $net
            set best_place [$buffer getLocation]
        }
    }
    $input disconnect
    $input connect $best
    $buffer setLocation {*}$best_place
    estimate_parasitics -placement
    puts [format "%s %s by %s from %s: %.1f ps at the pin, %.1f ps inside, register mean %.1f ps" \
        $name $pins [$buffer getName] [$best getName] [pin_arrival $first] $delay [dict get $means $clock]]
}
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Scan segments along the tree
# Each segment behind a tile's chain is stitched again so that consecutive flops share a leaf
# of the tree, and the leaves follow the tree depth first, the nearest branch first. A scan
# link then sees little of the skew between leaves or of the derates on branches of its own,
# which in the placed order took a hold buffer on nearly every functional output. The last
# flop stays last, because the first stitch chose it as one that may drive the scan port.
proc scan_loads {net port} {
    set found {}
    set pending [list [list $net {}]]
    while {[llength $pending]} {
        set next {}
        foreach entry $pending {
            lassign $entry net entry_term
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    lappend found [list port $bterm [expr {$entry_term eq {} ? $bterm : $entry_term}] {}]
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
                    lappend found [list flop $iterm [expr {$entry_term eq {} ? $iterm : $entry_term}] $inst]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$entry_term eq {} ? $iterm : $entry_term}]]
                    }
                }
            }
        }
        set pending $next
    }
    return $found
}

# Net of the tree that drives a tree net, through buffers, inverters and clock gates
proc tree_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input ne "NULL"} {
            return [$input getNet]
        }
    }
    return NULL
}

proc manhattan {first second} {
    lassign $first first_x first_y
    lassign $second second_x second_y
    expr {abs($first_x - $second_x) + abs($first_y - $second_y)}
}

# A leaf's path from a start, with crossings taken out by reversing parts of it
proc untangle {start path} {
    set places [list $start]
    foreach member $path {
        lappend places [lindex $member 1]
    }
    set last [expr {[llength $places] - 1}]
    for {set pass 0} {$pass < 20} {incr pass} {
        set better 0
        for {set first 1} {$first < $last} {incr first} {
            for {set second [expr {$first + 1}]} {$second <= $last} {incr second} {
                set before [manhattan [lindex $places $first-1] [lindex $places $first]]
                set after [manhattan [lindex $places $first-1] [lindex $places $second]]
                if {$second < $last} {
                    set before [expr {$before + [manhattan [lindex $places $second] [lindex $places $second+1]]}]
                    set after [expr {$after + [manhattan [lindex $places $first] [lindex $places $second+1]]}]
                }
                if {$after < $before} {
                    set places [concat [lrange $places 0 $first-1] [lreverse [lrange $places $first $second]] \
                        [lrange $places $second+1 end]]
                    set path [concat [lrange $path 0 $first-2] [lreverse [lrange $path $first-1 $second-1]] \
                        [lrange $path $second end]]
                    set better 1
                }
            }
        }
        if {!$better} {
            break
        }
    }
    return $path
}

# Flops below a tree net, depth first from a place, each branch taken nearest first
proc tree_walk {node here} {
    global tree_children tree_members
    set order {}
    set start $here
    set members [expr {[info exists tree_members($node)] ? $tree_members($node) : {}}]
    while {[llength $members]} {
        set best 0
        set nearest 1e18
        set position 0
        foreach member $members {
            set distance [manhattan [lindex $member 1] $here]
            if {$distance < $nearest} {
                set nearest $distance
                set best $position
            }
            incr position
        }
        set member [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend path $member
        set here [lindex $member 1]
    }
    if {[info exists path]} {
        set path [untangle $start $path]
        foreach member $path {
            lappend order [lindex $member 0]
        }
        set here [lindex $path end 1]
    }
    set children [expr {[info exists tree_children($node)] ? $tree_children($node) : {}}]
    while {[llength $children]} {
        set best 0
        set nearest 1e18
        set position 0
        foreach child $children {
            foreach place [tree_places $child] {
                set distance [manhattan $place $here]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $position
                }
            }
            incr position
        }
        set child [lindex $children $best]
        set children [lreplace $children $best $best]
        lassign [tree_walk $child $here] part here
        lappend order {*}$part
    }
    list $order $here
}

proc tree_places {node} {
    global tree_children tree_members tree_places_cache
    if {[info exists tree_places_cache($node)]} {
        return $tree_places_cache($node)
    }
    set places {}
    if {[info exists tree_members($node)]} {
        foreach member $tree_members($node) {
            lappend places [lindex $member 1]
        }
    }
    if {[info exists tree_children($node)]} {
        foreach child $tree_children($node) {
            lappend places {*}[tree_places $child]
        }
    }
    set tree_places_cache($node) $places
}

set scan_heads {}
for {set tile 0} {$tile < 8} {incr tile} {
    lappend scan_heads [expr {2 * $tile}] u_tile$tile 0 [expr {2 * $tile + 1}] u_tile$tile 1
}
lappend scan_heads 16 u_tile7 2
set scan_leaf_changes [dict create placed 0 tree 0]
foreach {index tile_name tile_chain} $scan_heads {
    set port "scan_out\[$index\]"
    set head [[[$block findInst $tile_name] findITerm "scan_out\[$tile_chain\]"] getNet]

    # Segment as stitched, with the buffers that placement put on its links
    set chain {}
    set net $head
    while 1 {
        set loads [scan_loads $net $port]
        if {[llength $loads] != 1} {
            error "scan segment $index forks or ends after [llength $chain] flops at [$net getName]"
        }
        lassign [lindex $loads 0] kind term entry inst
        if {$kind eq "port"} {
            break
        }
        lappend chain [list $inst $term $entry]
        set net [[$inst findITerm QN] getNet]
    }

    # The segment's part of the tree. The hook runs inside a proc, so the tables that the
    # walk reads are global.
    array unset ::tree_children
    array unset ::tree_members
    array unset ::tree_places_cache
    set roots {}
    foreach link [lrange $chain 0 end-1] {
        set inst [lindex $link 0]
        set node [[$inst findITerm CLK] getNet]
        lappend ::tree_members($node) [list $link [$inst getLocation]]
        while 1 {
            set parent [tree_parent $node]
            if {$parent eq "NULL"} {
                lappend roots $node
                break
            }
            set known [info exists ::tree_children($parent)]
            if {!$known || $node ni $::tree_children($parent)} {
                lappend ::tree_children($parent) $node
            }
            if {$known} {
                break
            }
            set node $parent
        }
    }

    # Tree order from the tile's scan output
    set here [[lindex $chain 0 0] getLocation]
    set order {}
    foreach root [lsort -unique $roots] {
        lassign [tree_walk $root $here] part here
        lappend order {*}$part
    }
    lappend order [lindex $chain end]
    if {[llength $order] != [llength $chain]} {
        error "scan segment $index: [llength $chain] flops stitched, [llength $order] found on the tree"
    }

    # Stitch again, each scan input straight on the output net before it
    set spare {}
    set driver $head
    foreach link $order {
        lassign $link inst term entry
        if {$entry ne $term} {
            lappend spare [$entry getInst]
        }
        $term disconnect
        $term connect $driver
        set driver [[$inst findITerm QN] getNet]
    }
    foreach kind {placed tree} links [list $chain $order] {
        set previous NULL
        foreach link $links {
            set leaf [[[lindex $link 0] findITerm CLK] getNet]
            dict incr scan_leaf_changes $kind [expr {$leaf ne $previous}]
            set previous $leaf
        }
    }

    # Buffers left without a load
    while {[llength $spare]} {
        set next {}
        foreach inst [lsort -unique $spare] {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([$output getITermCount] > 1 || [$output getBTermCount])} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [$iterm getInst]
                }
            }
        }
        set spare $next
    }
    puts "Scan segment $index: [llength $order] flops, [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
}
puts "Scan links into a new leaf: [dict get $scan_leaf_changes placed] as placed, [dict get $scan_leaf_changes tree] along the tree"
estimate_parasitics -placement

# Timing repair and legal places
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
