# Scan chains by clock and place, after the first global placement

set block [ord::get_db_block]

# Clock port behind a register, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# Flops by clock, with their places
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        error "scan flop [$inst getName] is clocked from '$root', not clk or ring_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
}

# Serpentine through bands of eight rows, rising or falling
set band [expr {8 * 270 * [$block getDbUnitsPerMicron] / 1000}]
proc serpentine {entries band rising} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set level [expr {$y / $band}]
        if {!$rising} {
            set level [expr {-$level}]
        }
        set along [expr {$level % 2 ? -$x : $x}]
        lappend keyed [list $level $along $inst]
    }
    lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $key 2 }
}

# A chain rises through the west half of its flops and falls through the east half, so both
# its ends lie near the south edge.
proc chain_order {entries band} {
    set by_x [lsort -integer -index 1 $entries]
    set half [expr {[llength $by_x] / 2}]
    concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 1] \
        [serpentine [lrange $by_x $half end] $band 0]
}

# The first stage of a synchroniser, or a flop that already drives a port, cannot end a chain.
proc can_end {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set source [[$inst findITerm D] getNet]
    foreach term [$source getITerms] {
        if {[$term isOutputSignal] && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
            set from [clock_root [[$term getInst] findITerm CLK]]
            if {$from ne [clock_root [$inst findITerm CLK]]} {
                return 0
            }
        }
    }
    if {[llength [$source getBTerms]]} {
        return 0
    }
    return 1
}

# Two clk chains, west and east by place, and one ring_clk chain
set by_x [lsort -integer -index 1 [dict get $flops clk]]
set half [expr {[llength $by_x] / 2}]
set chains [list \
    [chain_order [lrange $by_x 0 [expr {$half - 1}]] $band] \
    [chain_order [lrange $by_x $half end] $band] \
    [chain_order [dict get $flops ring_clk] $band]]

set index 0
foreach chain $chains {
    set last [llength $chain]
    while {$last > 0 && ![can_end [lindex $chain $last-1]]} {
        incr last -1
    }
    if {$last == 0} {
        error "scan chain $index has no flop that may end it"
    }
    set chain [concat [lrange $chain 0 $last-2] [lrange $chain $last end] [list [lindex $chain $last-1]]]

    # Scan input to the first flop, each flop's output to the next
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The last flop drives the scan output in place of the tie cell
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach term [$port_net getITerms] {
        set tie [$term getInst]
        $term disconnect
        odb::dbInst_destroy $tie
    }
    foreach term [$net getITerms] {
        $term disconnect
        $term connect $port_net
    }
    odb::dbNet_destroy $net

    puts "Scan chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}
