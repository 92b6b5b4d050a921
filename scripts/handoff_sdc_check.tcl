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
puts "SDC PASS $name: setup [dict get $measured setup] ps, hold [dict get $measured hold] ps, and the slack at all [llength [concat [all_inputs] [all_outputs]]] ports, as evaluated"
