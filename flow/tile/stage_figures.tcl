# Figures of a built stage into TILE_REPORT: slack by corner, cells, the clock trees, limits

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

set report $::env(TILE_REPORT)
set file [open $report w]
foreach corner {slow fast} {
    puts $file [format "%s setup worst %.1f tns %.1f, hold worst %.1f tns %.1f" $corner \
        [worst_slack $corner max] [negative_total $corner max] \
        [worst_slack $corner min] [negative_total $corner min]]
}

# Cells without taps and fill
set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $file [format "cells %d, cell area %.1f um2" $cells $area]
close $file

foreach corner {slow fast} {
    set file [open $report a]
    puts $file "clock skew and latency at $corner"
    close $file
    report_clock_skew -corner $corner -digits 1 >> $report
    report_clock_latency -corner $corner -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach group {clk ring_clk} {
    report_checks -corner slow -path_delay max -path_group $group -group_path_count 5 \
        -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 1 >> $report
}
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
