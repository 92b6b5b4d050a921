# Placed timing at the slow corner: TILE_STAGE names the database, JET_MODE the constraints

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TILE_STAGE).odb
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TILE_REPORT)
set file [open $report w]
puts $file "constraints mode $::env(JET_MODE), stage $::env(TILE_STAGE)"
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
