# Timing of a saved stage: TILE_STAGE names the database, JET_MODE the constraints. Placed
# stages are timed on ideal clocks at SS, built ones by corner on the tree.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TILE_STAGE).odb

set stage $::env(TILE_STAGE)
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: extracted at the last stage, from the routing guides once routed, else from the
# placement with the clock on M5
set spef $::env(RESULTS_DIR)/$stage.spef
if {$built} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
}
if {[file exists $spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} elseif {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report $::env(TILE_REPORT)
if {$built} {
    source [file join [file dirname [info script]] stage_figures.tcl]
} else {
    set file [open $report w]
    puts $file "constraints mode $::env(JET_MODE), stage $stage"
    close $file
    report_units >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    foreach group {clk ring_clk} {
        report_checks -path_delay max -path_group $group -group_path_count 12 -endpoint_path_count 1 \
            -fields {slew cap fanout input_pin} -digits 1 >> $report
    }
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
}
