# Read-back of a written mode's constraints in a session of its own: HANDOFF_ODB, HANDOFF_SPEF_DIR, HANDOFF_SDC, HANDOFF_SLACK

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$corner.spef
}

# Text: no file, environment or helper outside the constraints themselves
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set faults {}
foreach pattern {{^\s*source\M} {/opt/} {::env} {\mmean_clock_arrival\M} {\mat_mean_arrival\M} {\m(open|exec|file)\s}} {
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
dict for {key value} $expected {
    set got [dict get $measured $key]
    if {abs($got - $value) > 0.05} {
        lappend faults "$key $got ps, against $value ps where the helper was evaluated"
    }
}

set name [file tail $::env(HANDOFF_SDC)]
if {[llength $faults]} {
    foreach fault $faults {
        puts "SDC FAIL $name: $fault"
    }
    exit 1
}
puts "SDC PASS $name: setup [dict get $measured setup] ps, hold [dict get $measured hold] ps, as evaluated"
