# Event number ECO on release 1.0's final top: the patched netlist's new registers and their
# fan-in cones, placed beside their loads with every other cell locked, then repaired and routed

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set db [ord::get_db]
set block [ord::get_db_block]
set corners {slow SS fast FF}
set modes {func shift}
set hold_margin $::env(HOLD_SLACK_MARGIN)

set log [open $::env(ECO_LOG) w]
proc note {text} {
    global log
    puts $log $text
    flush $log
    puts "eco: $text"
}

proc read_mode {mode} {
    set ::env(JET_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(JET_TOP_SDC)
    set_propagated_clock [all_clocks]
}

proc worst_slack {corner delay} {
    set worst 1e9
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc misses {label} {
    global modes corners hold_margin
    set limit 0
    foreach mode $modes {
        read_mode $mode
        foreach {corner name} $corners {
            set setup [worst_slack $corner max]
            set hold [worst_slack $corner min]
            note [format "%-7s %-5s %s setup %8.2f ps, hold %8.2f ps" $label $mode $name $setup $hold]
            incr limit [expr {$setup < 0}]
            incr limit [expr {$hold < 0}]
        }
        set slew [sta::max_slew_violation_count]
        set cap [sta::max_capacitance_violation_count]
        note [format "%-7s %-5s slew misses %d, capacitance misses %d" $label $mode $slew $cap]
        incr limit [expr {$slew + $cap}]
    }
    note "$label: $limit misses of the limits"
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Layout before the change
set old_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        continue
    }
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set old_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    dict set old_nets [$net getName] [lsort $pins]
}

remove_fillers
global_route -start_incremental

# New cells and nets from the edit list
set new_cells {}
set registers {}
set taps {}
set clock_references {}
set untied {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line " "]
    switch [lindex $fields 0] {
        register -
        cell {
            lassign $fields kind name master
            if {[$block findInst $name] ne "NULL"} {
                error "the database already has a cell $name"
            }
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend new_cells $inst
            if {$kind eq "register"} {
                lappend registers $inst
            }
        }
        net {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} {
                error "the database already has a net $name"
            }
            odb::dbNet_create $block $name
        }
        pin {
            lassign $fields kind name pin what target target_pin
            set iterm [[$block findInst $name] findITerm $pin]
            switch $what {
                net {
                    $iterm connect [$block findNet $target]
                }
                port {
                    $iterm connect [[$block findBTerm $target] getNet]
                }
                tap {
                    set source [[[$block findInst $target] findITerm $target_pin] getNet]
                    $iterm connect $source
                    lappend taps [list $iterm $source]
                }
            }
        }
        clock {
            dict set clock_references [lindex $fields 1] [lrange $fields 2 end]
        }
        untie {
            lappend untied [lindex $fields 1]
        }
        default {
            error "unknown edit: $line"
        }
    }
}
close $handle

# The changed outputs lose their tie cells
set removed_ties {}
foreach port $untied {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            lappend removed_ties [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
}
note "[llength $new_cells] cells and [llength $registers] of them registers from $::env(ECO_EDITS); tie cells removed: [llength $removed_ties]"

set anchor {}

# Each new register takes the clock and scan enable of the nearest register of the release on
# the same clock net, and holds its place until then at the centre of those references.
foreach inst $registers {
    set name [$inst getName]
    set points [lmap reference [dict get $clock_references $name] { place_of [$block findInst $reference] }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set anchor $name [list $x $y]
}

# Places: each new cell goes to the mean of the cells on its nets, new ones included, starting
# from the registers' references, so a chain of new cells spreads between its ends.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
        foreach port [$net getBTerms] {
            lappend found $port
        }
    }
    return $found
}

set position {}
set core [$block getCoreArea]
foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $anchor $name]} {
        dict set position $name [dict get $anchor $name]
    } else {
        dict set position $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set points {}
        foreach other [neighbours $inst] {
            if {[string match *dbBTerm* $other]} {
                set box [$other getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {[dict exists $position [$other getName]]} {
                lappend points [dict get $position [$other getName]]
            } else {
                lappend points [place_of $other]
            }
        }
        if {[dict exists $anchor [$inst getName]]} {
            lappend points [dict get $anchor [$inst getName]]
        }
        if {[llength $points] == 0} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        dict set position [$inst getName] [list $x $y]
    }
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Legal sites for the new cells alone; cells named in settled keep their sites as well
set settled {}
proc place_new {} {
    global block old_cells settled
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {([dict exists $old_cells $name] || [dict exists $settled $name]) && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
place_new

# Taps: a new input joins the release's signal at the nearest net of its buffer tree, so that
# no long wire is added to a register's output.
proc buffer_tree {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUFx\w+|HB\dxp67)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && $out ni $nets} {
                lappend nets $out
            }
        }
    }
    return $nets
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [place_of [$iterm getInst]]
        }
    }
    return {}
}

set moved_taps 0
foreach tap $taps {
    lassign $tap iterm root
    set here [place_of [$iterm getInst]]
    set best $root
    set best_distance [distance $here [driver_place $root]]
    foreach net [buffer_tree $root] {
        set point [driver_place $net]
        if {$point ne {} && [distance $here $point] < $best_distance} {
            set best $net
            set best_distance [distance $here $point]
        }
    }
    if {$best ne $root} {
        $iterm disconnect
        $iterm connect $best
        incr moved_taps
    }
}
note "taps on the release's signals: [llength $taps], $moved_taps of them moved to a nearer buffer of the same signal"

# Clock: each new register joins a leaf of the free (ungated) tree whose clock arrives within
# the range of its references' own leaves, the nearest such leaf with fewer than a few new sinks,
# so that neither the register's clock nor any leaf's slew moves much. The tree's leaves arrive
# over more than 100 ps across the die, so a leaf is judged by its arrival, not by its branch.
# A register whose references are all on gated leaves takes the nearest of those leaves and
# their siblings under the same parent net. The scan enable is the nearest reference's.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A free leaf buffer reaches the clock port through buffers only.
proc free_leaf {buffer} {
    if {$buffer eq "NULL" || ![string match clkbuf_leaf_* [$buffer getName]]} {
        return 0
    }
    set net [[$buffer findITerm A] getNet]
    while {[set driver [driver_of $net]] ne "NULL"} {
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 1
}

proc arrival {buffer} {
    get_property [get_pins [$buffer getName]/Y] arrival_max_rise
}

read_mode func
estimate_parasitics -placement
set free_leaves {}
foreach inst [$block getInsts] {
    if {[free_leaf $inst]} {
        lappend free_leaves [list $inst [arrival $inst]]
    }
}
note "free clock leaves: [llength $free_leaves]"

set leaf_sinks 3
set added_sinks {}
foreach inst $registers {
    set here [place_of $inst]
    set leaves {}
    set arrivals {}
    set nearest {}
    foreach reference [dict get $clock_references [$inst getName]] {
        set other [$block findInst $reference]
        set leaf [[$other findITerm CLK] getNet]
        set buffer [driver_of $leaf]
        if {[free_leaf $buffer]} {
            lappend arrivals [arrival $buffer]
        } elseif {$leaf ni $leaves} {
            lappend leaves $leaf
        }
        set d [distance $here [place_of $other]]
        if {$nearest eq {} || $d < $nearest_distance} {
            set nearest $other
            set nearest_distance $d
        }
    }
    set candidates {}
    if {$arrivals ne {}} {
        set early [tcl::mathfunc::min {*}$arrivals]
        set late [tcl::mathfunc::max {*}$arrivals]
        foreach entry $free_leaves {
            lassign $entry buffer time
            if {$time >= $early && $time <= $late} {
                lappend candidates [[$buffer findITerm Y] getNet]
            }
        }
    } else {
        set candidates $leaves
        foreach leaf $leaves {
            set buffer [driver_of $leaf]
            if {$buffer eq "NULL" || ![string match *BUF* [[$buffer getMaster] getName]]} {
                continue
            }
            set parent [[$buffer findITerm A] getNet]
            foreach iterm [$parent getITerms] {
                set sibling [$iterm getInst]
                if {[$iterm isInputSignal] && [string match *BUF* [[$sibling getMaster] getName]]} {
                    set net [[$sibling findITerm Y] getNet]
                    if {$net ne "NULL" && $net ni $candidates} {
                        lappend candidates $net
                    }
                }
            }
        }
    }
    # A branch with a single leaf, such as a clock gate's own net, takes every new sink.
    set best {}
    foreach limit [list $leaf_sinks 1000000] {
        foreach leaf $candidates {
            if {[dict exists $added_sinks [$leaf getName]] && [dict get $added_sinks [$leaf getName]] >= $limit} {
                continue
            }
            set d [distance $here [place_of [driver_of $leaf]]]
            if {$best eq {} || $d < $best_distance} {
                set best $leaf
                set best_distance $d
            }
        }
        if {$best ne {}} {
            break
        }
    }
    dict incr added_sinks [$best getName]
    note [format "clock %s: leaf %s, %.1f um from its buffer" [$inst getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    [$inst findITerm CLK] connect $best
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
}
dict for {leaf count} $added_sinks {
    note "clock leaf $leaf: $count new sinks"
}

# Scan: the new registers join the chain ahead of the release's scan register nearest to
# them on their clock, in nearest-neighbour order from that link's source. Those that share
# that register's clock come last, because a gated branch is clocked later than the free one
# and its last link would otherwise have little hold slack.
set centre [list 0 0]
foreach inst $registers {
    lassign [place_of $inst] x y
    set centre [list [expr {[lindex $centre 0] + $x / [llength $registers]}] [expr {[lindex $centre 1] + $y / [llength $registers]}]]
}
set target {}
foreach name [lsort -unique [concat {*}[dict values $clock_references]]] {
    set other [$block findInst $name]
    if {![string match SDFH* [[$other getMaster] getName]]} {
        continue
    }
    set d [distance $centre [place_of $other]]
    if {$target eq {} || $d < $target_distance} {
        set target $other
        set target_distance $d
    }
}
set link [[$target findITerm SI] getNet]
set here [driver_place $link]
set early {}
set late {}
foreach inst $registers {
    if {[$target getName] in [dict get $clock_references [$inst getName]]} {
        lappend late $inst
    } else {
        lappend early $inst
    }
}
set order {}
foreach left [list $early $late] {
    while {[llength $left]} {
        set best_index 0
        set best_distance {}
        for {set i 0} {$i < [llength $left]} {incr i} {
            set d [distance $here [place_of [lindex $left $i]]]
            if {$best_distance eq {} || $d < $best_distance} {
                set best_index $i
                set best_distance $d
            }
        }
        set inst [lindex $left $best_index]
        set left [lreplace $left $best_index $best_index]
        lappend order $inst
        set here [place_of $inst]
    }
}
set source $link
foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
}
[$target findITerm SI] disconnect
[$target findITerm SI] connect $source
note "scan: [llength $order] registers ahead of [$target getName], from [[lindex $order 0] getName] to [[lindex $order end] getName]"

# Repairs of the new logic alone: every cell and net of the release is held, except the nets
# that now have a new driver or load of the cone's own.
set held_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held_cells
    }
}
set held_nets 0
set port_nets [lmap port $untied { [[$block findBTerm $port] getNet] getName }]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || ![dict exists $old_nets $name] || $name in $port_nets} {
        continue
    }
    $net setDoNotTouch 1
    incr held_nets
}
note "held for the repairs: $held_cells cells and $held_nets nets of the release"
estimate_parasitics -placement
misses placed
foreach mode $modes {
    read_mode $mode
    repair_design -verbose
    repair_timing -setup -skip_buffer_removal -skip_gate_cloning -skip_pin_swap {*}$::env(ECO_SETUP_ARGS) -verbose
    repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS) -verbose
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
misses repaired
foreach inst $new_cells {
    dict set settled [$inst getName] 1
}
place_new
check_placement -verbose

# Routing: the nets whose pins changed or moved since a snapshot lose their wires and are
# routed again. A pin of an untouched net can be left without an access point (DRT-1231),
# which stops the router; those nets lose their wires as well, and the router runs again.
proc snapshot {} {
    global block
    set cells {}
    set nets {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        }
    }
    list $cells $nets
}

proc route_changes {cells nets} {
    global block
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        set dirty [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$dirty} {
                break
            }
            if {![dict exists $cells [$inst getName]]} {
                set dirty 1
            } else {
                lassign [dict get $cells [$inst getName]] master location
                set dirty [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
            }
        }
        if {$dirty} {
            lappend touched $name
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} {
            break
        }
        if {$attempt == 3 || ![string match *DRT-1231* $message]} {
            error "detailed route: $message"
        }
        set freed 0
        foreach {-> inst_name} [regexp -all -inline {([^\s/]+)/[^\s/]+} $message] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    lappend touched [$net getName]
                    incr freed
                }
            }
        }
        note "detailed route stopped on DRT-1231: $freed more nets lose their wires, attempt [expr {$attempt + 1}]"
        if {!$freed} {
            error "detailed route: $message"
        }
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    return [lsort -unique $touched]
}

proc extract {label} {
    global corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_RESULTS)/6_final.spef
    foreach {corner name} $corners {
        read_spef -corner $corner $::env(ECO_RESULTS)/6_final.spef
    }
    misses $label
}

set rerouted [route_changes $old_cells $old_nets]
extract routed

# Hold after routing: ends under the margin get the flow's hold repair on the extracted
# layout, which may pad any net, and another routing round. New sinks on the clock tree's
# leaves make their neighbours a little later, so a release path can lose a few ps here.
set worst_hold 1e9
foreach mode $modes {
    read_mode $mode
    foreach {corner name} $corners {
        set worst_hold [expr {min($worst_hold, [worst_slack $corner min])}]
    }
}
if {$worst_hold < $hold_margin} {
    note [format "hold %.2f ps is under the margin of %s ps: a repair round on the routed layout" $worst_hold $hold_margin]
    lassign [snapshot] round_cells round_nets
    set settled {}
    foreach name [dict keys $round_cells] {
        dict set settled $name 1
    }
    remove_fillers
    global_route -start_incremental
    foreach mode $modes {
        read_mode $mode
        repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS) -verbose
    }
    place_new
    check_placement -verbose
    set rerouted [lsort -unique [concat $rerouted [route_changes $round_cells $round_nets]]]
    extract repaired
}

# Changes against the release
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS)} {
        continue
    }
    if {![dict exists $old_cells $name]} {
        lappend added "$name $master"
        continue
    }
    lassign [dict get $old_cells $name] old_master old_location
    if {$old_master ne $master} {
        lappend resized "$name $old_master $master"
    } elseif {$old_location ne [$inst getLocation]} {
        lappend moved $name
    }
}
set removed {}
foreach name [dict keys $old_cells] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
note "cells added [llength $added], resized [llength $resized], moved [llength $moved], removed [llength $removed]"
set kinds {}
foreach line $added {
    dict incr kinds "added [lindex $line 1]"
}
foreach line $resized {
    dict incr kinds "resized [lindex $line 1] to [lindex $line 2]"
}
foreach kind [lsort [dict keys $kinds]] {
    note [format "  %5d %s" [dict get $kinds $kind] $kind]
}
note "nets rerouted [llength $rerouted]"
set handle [open $::env(ECO_CHANGES) w]
foreach line $added {
    puts $handle "added $line"
}
foreach line $resized {
    puts $handle "resized $line"
}
foreach name $moved {
    puts $handle "moved $name"
}
foreach name $removed {
    puts $handle "removed $name"
}
foreach name $rerouted {
    puts $handle "rerouted $name"
}
close $handle
note "every change is listed in $::env(ECO_CHANGES)"

# Database, DEF and netlist for sign-off; the GDS merge reads a DEF without the obstructions
write_db $::env(ECO_RESULTS)/6_final.odb
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_VERILOG)
file copy -force $::env(ECO_START_SDC) $::env(ECO_RESULTS)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_RESULTS)/6_final.def
note "written $::env(ECO_DEF), $::env(ECO_VERILOG) and $::env(ECO_RESULTS)/6_final.odb"
close $log
