# Read-back of a written mode's constraints on the hand-off netlist and extraction: HANDOFF_NETLIST, HANDOFF_TOP, HANDOFF_SPEF_STEM, HANDOFF_SDC, HANDOFF_SLACK

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_SPEF_STEM)$corner.spef
}

# Text: no file, environment or helper outside the constraints themselves
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set faults {}
foreach pattern {{^\s*source\M} {(^|[\s\{\["])/[A-Za-z_]} {::env} {\mmean_clock_arrival\M} {\mat_mean_arrival\M} {\m(open|exec|file)\s}} {
    if {[regexp -line -- $pattern $text]} {
        lappend faults "matches $pattern"
    }
}

# Ring inputs: a hold allowance given to the constraints by environment (JET_RING_HOLD) must
# stand in every ring input's minimum delay, because the chip reads this file without it.
set ring_note ""
if {[info exists ::env(HANDOFF_RING_HOLD)]} {
    set ring_hold $::env(HANDOFF_RING_HOLD)
    set ring_ports [lsort [lmap port [get_ports -quiet ring_i_*] { get_full_name $port }]]
    set written {}
    foreach line [split $text \n] {
        if {[regexp {^set_input_delay\s+(\S+)\s.*-clock \[get_clocks \{ring_clk\}\].*\s-min\s.*\[get_ports \{([^\}]*)\}\]\s*$} $line -> value names]} {
            foreach name $names {
                dict lappend written $name $value
            }
        }
    }
    if {![string is double -strict $ring_hold]} {
        lappend faults "ring hold allowance '$ring_hold' is no number"
    } elseif {[llength $ring_ports] == 0} {
        lappend faults "no ring inputs in the netlist"
    } else {
        set wrong 0
        foreach name $ring_ports {
            set values {}
            if {[dict exists $written $name]} {
                set values [dict get $written $name]
            }
            set value [lindex $values 0]
            if {[llength $values] != 1 || ![string is double -strict $value] || abs($value + $ring_hold) > 0.0001} {
                if {[incr wrong] <= 5} {
                    lappend faults "$name has ring_clk minimum input delays {$values}, not [expr {-$ring_hold}] ps"
                }
            }
        }
        if {$wrong > 5} {
            lappend faults "[expr {$wrong - 5}] more ring inputs without it"
        }
        set ring_note ", ring inputs' minimum delay [expr {-$ring_hold}] ps at all [llength $ring_ports]"
    }
}

# A read of any other file now stops the session.
rename source handoff_source
proc source {args} {
    error "the constraints read another file: $args"
}
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
    lappend faults "read_sdc: $message"
}
rename source {}
rename handoff_source source

# Same slack as the session that evaluated the helper
set expected {}
set file [open $::env(HANDOFF_SLACK)]
foreach {key value} [read $file] {
    dict set expected $key $value
}
close $file
set measured [dict create \
    setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    setup_tns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_tns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]]
foreach port [concat [all_inputs] [all_outputs]] {
    foreach side {max min} {
        dict set measured $side:[get_full_name $port] [get_property $port slack_$side]
    }
}
set differ 0
dict for {key value} $expected {
    if {![dict exists $measured $key]} {
        lappend faults "no $key in this session"
        continue
    }
    set got [dict get $measured $key]
    if {$got eq $value || (![catch {expr {abs($got - $value) <= 0.05}} close] && $close)} {
        continue
    }
    if {[incr differ] <= 10} {
        lappend faults "$key $got ps, against $value ps where the helper was evaluated"
    }
}
if {$differ > 10} {
    lappend faults "[expr {$differ - 10}] more slacks differ"
}

set name [file tail $::env(HANDOFF_SDC)]
if {[llength $faults]} {
    foreach fault $faults {
        puts "SDC FAIL $name: $fault"
    }
    exit 1
}
puts "SDC PASS $name: setup [dict get $measured setup] ps, hold [dict get $measured hold] ps, and the slack at all [llength [concat [all_inputs] [all_outputs]]] ports, as evaluated$ring_note"
