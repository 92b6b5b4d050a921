# Timing of a saved top stage by corner: setup at slow, hold at fast, the clock trees, and the
# limits (TOP_STAGE, TOP_SDC, TOP_REPORT; JET_MODE selects the constraints)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE).odb

set stage $::env(TOP_STAGE)
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics: extracted at the last stage, from the routing guides once routed, else from the
# placement
if {$stage eq "6_final" && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
} elseif {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report $::env(TOP_REPORT)
set file [open $report w]
puts $file "constraints mode $::env(JET_MODE), stage $stage"
close $file

# Figures
proc worst_slack {corner delay} {
    set worst 1e9
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
proc negative_total {corner delay} {
    expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]}
}
set file [open $report a]
foreach corner {slow fast} {
    puts $file [format "%s setup worst %.1f tns %.1f, hold worst %.1f tns %.1f" $corner \
        [worst_slack $corner max] [negative_total $corner max] \
        [worst_slack $corner min] [negative_total $corner min]]
}
close $file
report_units >> $report
report_design_area >> $report

# Cells without taps, fill, decaps and macros
set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set file [open $report a]
puts $file [format "cells %d, cell area %.1f um2" $cells $area]
close $file
if {$built} {
    foreach corner {slow fast} {
        set file [open $report a]
        puts $file "clock skew and latency at $corner"
        close $file
        report_clock_skew -corner $corner -digits 1 >> $report
        report_clock_latency -corner $corner -digits 1 >> $report
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Paths
foreach group {clk ring_clk} {
    report_checks -corner slow -path_delay max -path_group $group -group_path_count 8 \
        -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 1 >> $report
}
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
