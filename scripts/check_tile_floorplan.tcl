# Placed or routed tile against its floorplan and scan targets (openroad: TILE_DEF, TILE_CONFIG)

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
set settings [read_settings $::env(TILE_CONFIG)]
check {[dict get $settings MAX_ROUTING_LAYER] eq "M6"} "flow routes signals up to [dict get $settings MAX_ROUTING_LAYER] (M6)"
check {[dict get $settings MIN_ROUTING_LAYER] in {M1 M2}} "flow routes signals from [dict get $settings MIN_ROUTING_LAYER] (M1 or M2)"

# Layout
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(TILE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M6] getRoutingLevel]

# Outline and utilisation
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set cell_area 0.0
set cells 0
set slvt 0
set macros 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    }
    if {[string match DFF* [$master getName]]} {
        incr plain_flops
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilisation [expr {100.0 * $cell_area / ($core_width * $core_height)}]
check {abs($core_width - $core_height - 30.0) < 0.5} [format "core %.2f x %.2f um, 30 um wider than tall" $core_width $core_height]
check {$macros == 0} "$macros macros in the core (none)"
set short_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] != [$core xMin] || [$box xMax] != [$core xMax]} {
        lappend short_rows [$row getName]
    }
}
check {![llength $short_rows]} "[llength $short_rows] of [llength [$block getRows]] rows short of the core's width [lrange $short_rows 0 4]"
set share [expr {100.0 * $slvt / $cells}]
check {$share <= 28.0} [format "SLVT %.1f%% of %d cells (at most 28%%)" $share $cells]
check {$plain_flops == 0} "$plain_flops flops without scan"

# Pins: signals on the south edge within the routing layers, supplies on M7
set south 0
set signals 0
set bad_pins {}
foreach bterm [$block getBTerms] {
    set kind [$bterm getSigType]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$kind in {POWER GROUND}} {
                if {[$layer getName] ne "M7"} {
                    lappend bad_pins "[$bterm getName] on [$layer getName]"
                }
                continue
            }
            incr signals
            if {[$box yMin] == [$die yMin] && [$layer getRoutingLevel] <= $top_level} {
                incr south
            } else {
                lappend bad_pins "[$bterm getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] on [$layer getName]"
            }
        }
    }
}
check {$signals == 174 && $south == $signals} "$south of $signals signal pins on the south edge at M6 or below (174)"
check {![llength $bad_pins]} "[llength $bad_pins] pins out of place [lrange $bad_pins 0 4]"
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    check {$net ne "NULL" && [llength [$net getBTerms]]} "$supply has block pins"
}

# Signal wires, read from the DEF's regular nets, where each routed segment names its layer
# after ROUTED or NEW: none above M6
set segments 0
set high 0
set def [open $::env(TILE_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
            incr segments
            if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
close $def
set routed [expr {$segments > 0}]
check {$high == 0} "$high of $segments signal wire segments above M6"

# Utilisation: 58% at the start, 56 to 62% once placed. The tree and the repairs add cells
# after placement, so a routed tile is held to the lower bound alone.
if {$routed} {
    check {$utilisation >= 56.0} [format "utilisation %.1f%% of the core, routed (58%% at the start, at least 56)" $utilisation]
} else {
    check {$utilisation >= 56.0 && $utilisation <= 62.0} [format "utilisation %.1f%% of the core (58%% at the start, 56 to 62 placed)" $utilisation]
}

# A buffer or inverter has one signal input and one output
proc is_buffer {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# Loads of a net, past buffers and inverters
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend found $term
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

# Clock port behind a register
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set input NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set inst [$term getInst]
                set input [$inst findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$inst findITerm A]
                }
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Scan chains: two on clk and one on ring_clk, each from its scan input to its scan output
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
foreach index {0 1 2} clock {clk clk ring_clk} {
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_out "scan_out\[$index\]"
    set net [$port_in getNet]
    set length 0
    set mixed 0
    set last ""
    set ended 0
    while {$length <= $scan_flops} {
        set next {}
        foreach load [loads_through_buffers $net] {
            if {[$load getName] eq $port_out && ![catch {$load getBPins}]} {
                set ended 1
            } elseif {[catch {$load getMTerm}] == 0 && [[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            }
        }
        if {$ended || [llength $next] != 1} {
            break
        }
        set last [lindex $next 0]
        incr length
        if {[clock_root [$last findITerm CLK]] ne $clock} {
            incr mixed
        }
        set net [[$last findITerm QN] getNet]
    }
    incr chained $length
    check {$ended && $length > 0} "scan chain $index runs from scan_in\[$index\] to $port_out through $length flops"
    check {$mixed == 0} "scan chain $index: $mixed flops not on $clock"
    if {$last ne ""} {
        set first_stage 0
        foreach term [[[$last findITerm D] getNet] getITerms] {
            if {[$term isOutputSignal] && [string match SDFH* [[[$term getInst] getMaster] getName]]
                && [clock_root [[$term getInst] findITerm CLK]] ne $clock} {
                set first_stage 1
            }
        }
        check {!$first_stage} "scan chain $index ends on [$last getName], no synchroniser's first stage"
    }
}
check {$chained == $scan_flops} "$chained of $scan_flops scan flops on the chains"

# Scan enable: every scan flop and clock gate hangs on the scan_en tree
set enable_pins 0
foreach load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
    if {[catch {$load getMTerm}] == 0 && [[$load getMTerm] getName] eq "SE"} {
        incr enable_pins
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
    }
}
check {$enable_pins == $scan_flops + $gates} "scan_en reaches $enable_pins of [expr {$scan_flops + $gates}] scan flops and clock gates"

# Scan enable tree of its own
set buffers 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set fanout 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$term getInst]
        if {[is_buffer $inst]} {
            incr buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
check {$buffers > 0 && $widest <= 64} "scan_en tree: $buffers buffers, fanout at most $widest (64)"

if {$failures} {
    puts "check_tile_floorplan: $failures failed"
    exit 1
}
puts "check_tile_floorplan: all passed"
