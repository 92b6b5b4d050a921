# Top scan segments by clock and place, cut in behind the tiles' chains after the first
# global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Where a register's data comes from, through buffers and inverters: a port name, a scan
# flop, or nothing
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list port [[lindex $bterms 0] getName]]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $driver]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# A synchroniser's first stage takes a port or another clock's register, and must never end
# a segment, because its output would then leave for the scan port as well as its second stage.
proc can_end {inst clock} {
    if {[string match *meta_q* [$inst getName]]} {
        return 0
    }
    lassign [data_source $inst] kind source
    if {$kind eq "port" && $source in {rst_n ring_rst_n}} {
        return 0
    }
    if {$kind eq "flop" && [clock_root [$source findITerm CLK]] ne $clock} {
        return 0
    }
    return 1
}

# Scan flops by clock, with their places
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

# Serpentine through bands of eight rows away from the tile's pins: downwards for a north
# tile, whose pins face the spine from above, upwards for a south tile
set band [expr {8 * 270 * $dbu / 1000}]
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

# Halves of a list, the first one taking the odd element
proc halves {entries} {
    set middle [expr {([llength $entries] + 1) / 2}]
    list [lrange $entries 0 [expr {$middle - 1}]] [lrange $entries $middle end]
}

# clk segments: four columns of equal count west to east, each split by height into the
# north tile's share and the south tile's, and each share into a west and an east segment
set segments [dict create]
set columns {}
set column_flops [lsort -integer -index 1 [dict get $flops clk]]
set size [llength $column_flops]
for {set column 0} {$column < 4} {incr column} {
    set first [expr {$column * $size / 4}]
    set last [expr {($column + 1) * $size / 4 - 1}]
    lassign [halves [lsort -integer -decreasing -index 2 [lrange $column_flops $first $last]]] north south
    foreach tile [list $column [expr {$column + 4}]] share [list $north $south] {
        lassign [halves [lsort -integer -index 1 $share]] west east
        foreach chain {0 1} part [list $west $east] {
            dict set segments [expr {2 * $tile + $chain}] \
                [list clk u_tile$tile $chain [serpentine $part $band [expr {$tile >= 4}]]]
        }
    }
}

# ring_clk segment: every ring register of the top, behind u_tile7, which ends the chain
# through the tiles
dict set segments 16 [list ring_clk u_tile7 2 [serpentine [dict get $flops ring_clk] $band 0]]

# Cut each segment in between the tile's scan output and the scan port. The port moves to the
# last flop's output net, and the net that the tile drives keeps only the first flop's scan
# input, under a plain name.
dict for {index segment} $segments {
    lassign $segment clock tile_name tile_chain chain
    set last [llength $chain]
    while {$last > 0 && ![can_end [lindex $chain $last-1] $clock]} {
        incr last -1
    }
    if {$last == 0} {
        error "scan segment $index has no flop that may end it"
    }
    set chain [concat [lrange $chain 0 $last-2] [lrange $chain $last end] [list [lindex $chain $last-1]]]

    set tile [$block findInst $tile_name]
    set tile_output [$tile findITerm "scan_out\[$tile_chain\]"]
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    if {[$tile_output getNet] ne $net} {
        error "$tile_name/scan_out\[$tile_chain\] does not reach scan_out\[$index\]"
    }
    $port disconnect
    $net rename "scan_tile_out_$index"

    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $net
        }
    }
    $port connect $net

    puts "Scan segment $index ($clock): [llength $chain] flops behind $tile_name/scan_out\[$tile_chain\], [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
