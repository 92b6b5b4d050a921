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

# Timing repair and legal places
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
