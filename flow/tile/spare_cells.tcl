# Spare cell groups for metal-only changes, shared by both levels

namespace eval ::spare {
    # One group: the kinds that small fixes need, with the flops on the free core clock and
    # a tie of each polarity. The kit has no two-input multiplexer, so AO22 with an inverter
    # on the select stands in for one.
    variable kinds {
        INVx2 2 BUFx4 2 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1
        AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1 SDFHx1 2 TIELOx1 1 TIEHIx1 1
    }
    variable vt L
    # How far a group may slide from its grid point to find free rows
    variable reach_um 20.0
    variable groups 0
    variable cells 0
}

# Free intervals are found against fixed cells (macros, taps, the trunk) and blockages,
# each grown by a margin, in database units
proc ::spare::obstacles {block margin} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            continue
        }
        set grow [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc ::spare::overlaps {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 1
        }
    }
    return 0
}

# Places for a list of masters in a stack of neighbouring rows from x onwards, or an empty list
proc ::spare::fit {rows boxes masters x} {
    set share [expr {([llength $masters] + [llength $rows] - 1) / [llength $rows]}]
    set parts {}
    for {set first 0} {$first < [llength $masters]} {incr first $share} {
        lappend parts [lrange $masters $first [expr {$first + $share - 1}]]
    }
    set places {}
    foreach row $rows part $parts {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        if {$x < [$box xMin]} {
            return {}
        }
        set cursor [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        foreach master $part {
            set width [$master getWidth]
            set tries 0
            while {[overlaps $boxes $cursor [$box yMin] [expr {$cursor + $width}] [$box yMax]]} {
                incr cursor $site
                if {[incr tries] > 20} {
                    return {}
                }
            }
            if {$cursor < [$box xMin] || $cursor + $width > [$box xMax]} {
                return {}
            }
            lappend places [list $master $cursor [$box yMin] [$row getOrient]]
            incr cursor $width
        }
    }
    return $places
}

# A group at each grid point (x and y in um, then optionally the rows, two unless given, and
# the ports whose clocks the two flops take, clk unless given): cells in neighbouring rows near
# the point, fixed, inputs on the
# group's low tie, gates and ties dont_touch; flops on the clock root with scan enable,
# their scan inputs left to the chain stitch
proc ::spare::insert {points scan_net} {
    variable kinds
    variable vt
    variable reach_um
    variable groups
    variable cells
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set masters {}
    foreach {kind count} $kinds {
        set master [$db findMaster ${kind}_ASAP7_75t_$vt]
        if {$master eq "NULL"} {
            error "no spare master ${kind}_ASAP7_75t_$vt"
        }
        for {set k 0} {$k < $count} {incr k} {
            lappend masters $master
        }
    }

    set rows_at {}
    foreach row [$block getRows] {
        dict lappend rows_at [[$row getBBox] yMin] $row
    }
    set boxes [obstacles $block [expr {round(1.5 * $dbu)}]]
    set reach [expr {round($reach_um * $dbu)}]

    foreach point $points {
        lassign $point x_um y_um height clocks
        if {$height eq ""} {
            set height 2
        }
        if {$clocks eq ""} {
            set clocks {clk clk}
        }
        set clock_nets [lmap port $clocks { [$block findBTerm $port] getNet }]
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]

        # Stacks of row segments within reach that overlap one another
        set stacks {}
        dict for {row_y low_rows} $rows_at {
            set distance [expr {abs($row_y + $height * [[[lindex $low_rows 0] getSite] getHeight] / 2 - $y)}]
            if {$distance > $reach} {
                continue
            }
            set partial [lmap row $low_rows { list $row }]
            for {set level 1} {$level < $height} {incr level} {
                set grown {}
                foreach stack $partial {
                    set top_box [[lindex $stack end] getBBox]
                    if {![dict exists $rows_at [$top_box yMax]]} {
                        continue
                    }
                    foreach row [dict get $rows_at [$top_box yMax]] {
                        lappend grown [concat $stack [list $row]]
                    }
                }
                set partial $grown
            }
            foreach stack $partial {
                set west [tcl::mathfunc::max {*}[lmap row $stack { [$row getBBox] xMin }]]
                set east [tcl::mathfunc::min {*}[lmap row $stack { [$row getBBox] xMax }]]
                if {$west <= $x + $reach && $east >= $x - $reach && $east > $west} {
                    lappend stacks [list $distance $stack]
                }
            }
        }

        # Every start within reach, nearest first by the sum of the x and y moves
        set candidates {}
        foreach entry $stacks {
            lassign $entry distance stack
            for {set step 0} {$step <= $reach} {incr step [expr {$dbu / 2}]} {
                foreach start [lsort -unique [list [expr {$x + $step}] [expr {$x - $step}]]] {
                    lappend candidates [list [expr {$step + $distance}] $start $stack]
                }
            }
        }
        set window [expr {$reach + 20 * $dbu}]
        set near {}
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$bx2 > $x - $window && $bx1 < $x + $window && $by2 > $y - $window && $by1 < $y + $window} {
                lappend near $box
            }
        }
        set places {}
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate cost start stack
            set places [fit $stack $near $masters $start]
            if {[llength $places]} {
                break
            }
        }
        if {![llength $places]} {
            error [format "no room for spare group %d at %.1f %.1f um" $groups $x_um $y_um]
        }

        set tie_low [odb::dbNet_create $block spare_${groups}_tie_low]
        set tie_high [odb::dbNet_create $block spare_${groups}_tie_high]
        set index 0
        foreach place $places {
            lassign $place master px py orient
            set kind [string tolower [lindex [split [$master getName] _] 0]]
            set inst [odb::dbInst_create $block $master spare_${groups}_${kind}_$index]
            $inst setOrient $orient
            $inst setLocation $px $py
            $inst setPlacementStatus FIRM
            lappend boxes [list $px $py [expr {$px + [$master getWidth]}] [expr {$py + [$master getHeight]}]]
            switch -glob [$master getName] {
                TIELO* {
                    [$inst findITerm L] connect $tie_low
                    $inst setDoNotTouch 1
                }
                TIEHI* {
                    [$inst findITerm H] connect $tie_high
                    $inst setDoNotTouch 1
                }
                SDFH* {
                    [$inst findITerm D] connect $tie_low
                    [$inst findITerm CLK] connect [lindex $clock_nets 0]
                    set clock_nets [lrange $clock_nets 1 end]
                    [$inst findITerm SE] connect $scan_net
                    [$inst findITerm QN] connect [odb::dbNet_create $block spare_${groups}_${kind}_${index}_q]
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_low
                        }
                    }
                    $inst setDoNotTouch 1
                }
            }
            incr index
            incr cells
        }
        $tie_low setDoNotTouch 1
        $tie_high setDoNotTouch 1
        incr groups
    }
    global_connect
}

proc ::spare::report {} {
    variable groups
    variable cells
    puts "Spare cells: $cells in $groups groups"
}
