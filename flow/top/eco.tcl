# Timing ECO on the routed top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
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

# Parasitics
# Sign-off's extraction is used only when its run read the very DEF that this database wrote,
# so that a run left over from an earlier layout can never be taken for this one.
set signoff_spefs [file join $::env(ECO_SIGNOFF) parasitics]
set signoff_report [file join $::env(ECO_SIGNOFF) report.json]
set source flow
if {[file exists $signoff_report] && [file exists $signoff_spefs/SS.spef] && [file exists $signoff_spefs/FF.spef]
    && [file exists $::env(ECO_START_DEF)]} {
    set digest [lindex [exec sha256sum $::env(ECO_START_DEF)] 0]
    set handle [open $signoff_report]
    set report [read $handle]
    close $handle
    if {[string first "\"$digest\"" $report] >= 0} {
        set source signoff
    }
}
foreach {corner name} $corners {
    if {$source eq "signoff"} {
        set spef $signoff_spefs/$name.spef
    } else {
        set spef $::env(RESULTS_DIR)/6_final.spef
    }
    if {![file exists $spef]} {
        error "no parasitics for corner $corner at $spef"
    }
    read_spef -corner $corner $spef
    note "parasitics $corner: $spef ([expr {$source eq "signoff" ? "sign-off's extraction" : "the flow's own extraction"}])"
}

# Constraints of one mode, with the trees propagated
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

proc violations {} {
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    list $slew $cap
}

# Misses of every mode and corner: against the limits, and hold against the margin as well
proc misses {label} {
    global modes corners hold_margin
    set limit 0
    set margin 0
    foreach mode $modes {
        read_mode $mode
        foreach {corner name} $corners {
            set setup [worst_slack $corner max]
            set hold [worst_slack $corner min]
            note [format "%-7s %-5s %s setup %8.2f ps, hold %8.2f ps" $label $mode $name $setup $hold]
            incr limit [expr {$setup < 0}]
            incr limit [expr {$hold < 0}]
            incr margin [expr {$hold < $hold_margin}]
        }
        lassign [violations] slew cap
        note [format "%-7s %-5s slew misses %d, capacitance misses %d" $label $mode $slew $cap]
        incr limit [expr {$slew + $cap}]
    }
    note "$label: $limit misses of the limits, $margin mode and corner pairs under the hold margin of $hold_margin ps"
    expr {$limit + $margin}
}

# Layout before the repair
proc snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            continue
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
    }
    list $cells $nets
}

set before [misses before]
if {$before == 0} {
    note "nothing violates: the database, DEF and netlist are written unchanged"
    close [open $::env(ECO_CHANGES) w]
    set changed 0
} else {
    lassign [snapshot] old_cells old_nets
    remove_fillers
    global_route -start_incremental

    # Repairs of each mode: slew and capacitance, then setup, then hold with the flow's margin
    foreach mode $modes {
        read_mode $mode
        repair_design -verbose
        repair_timing -setup -skip_buffer_removal -skip_gate_cloning -skip_pin_swap {*}$::env(ECO_SETUP_ARGS) -verbose
        repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS) -verbose
    }

    # Legal places for new and resized cells alone
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Changes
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
    set removed 0
    foreach name [dict keys $old_cells] {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }

    # Nets whose pins changed or moved lose their wires and are routed again
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        set dirty [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins}]
        if {!$dirty} {
            foreach iterm [$net getITerms] {
                set inst_name [[$iterm getInst] getName]
                if {![dict exists $old_cells $inst_name]} {
                    set dirty 1
                    break
                }
                set entry [dict get $old_cells $inst_name]
                if {[lindex $entry 0] ne [[[$iterm getInst] getMaster] getName] || [lindex $entry 1] ne [[$iterm getInst] getLocation]} {
                    set dirty 1
                    break
                }
            }
        }
        if {$dirty} {
            lappend touched $net
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    note "cells added [llength $added], resized [llength $resized], moved [llength $moved], removed $removed"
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
    note "nets rerouted [llength $touched]"
    set handle [open $::env(ECO_CHANGES) w]
    foreach line $added {
        puts $handle "added $line"
    }
    foreach line $resized {
        puts $handle "resized $line"
    }
    foreach net $touched {
        puts $handle "rerouted [$net getName]"
    }
    close $handle
    note "every change is listed in $::env(ECO_CHANGES)"

    # Routing of the touched nets
    global_route -end_incremental
    set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1]
    # A pin of an untouched net can be left without an access point (DRT-1231), which stops
    # the router. Those nets lose their wires as well, and the router runs again.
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
                    incr freed
                }
            }
        }
        note "detailed route stopped on DRT-1231: $freed more nets lose their wires, attempt [expr {$attempt + 1}]"
        if {!$freed} {
            error "detailed route: $message"
        }
    }

    # Fill and supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    set changed 1
}

# Figures after the change, on the new extraction
if {$changed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_RESULTS)/6_final.spef
    foreach {corner name} $corners {
        read_spef -corner $corner $::env(ECO_RESULTS)/6_final.spef
    }
    note "after: this session's extraction of the new routing"
    misses after
}

# Database, DEF and netlist for sign-off; the GDS merge reads a DEF without the obstructions
write_db $::env(ECO_RESULTS)/6_final.odb
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_VERILOG)
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_RESULTS)/6_final.def
note "written $::env(ECO_DEF), $::env(ECO_VERILOG) and $::env(ECO_RESULTS)/6_final.odb"
close $log
