# Constraints of one mode written out on the final layout: HANDOFF_ODB, HANDOFF_SPEF_STEM, HANDOFF_SDC_IN, HANDOFF_SDC, HANDOFF_SLACK

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_SPEF_STEM)$corner.spef
}

# The port budgets follow the built tree, and the helper that the constraints source picks
# the register nearest the mean arrival at all three corners, as one file must serve them all.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)

# Mean clock arrival at the registers, the budgets' reference, ahead of the written commands
set lines {}
foreach clock {clk ring_clk} {
    foreach corner $::env(CORNERS) {
        lappend lines [format "# mean %s arrival at the registers, %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set file [open $::env(HANDOFF_SDC) w]
puts $file [join $lines \n]
puts -nonewline $file $text
close $file

# Figures for the read-back
set out [open $::env(HANDOFF_SLACK) w]
puts $out "setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $out "setup_tns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $out "hold_tns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
foreach port [concat [all_inputs] [all_outputs]] {
    foreach side {max min} {
        puts $out "$side:[get_full_name $port] [get_property $port slack_$side]"
    }
}
close $out
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
