# After the tree: constraints again, then timing repair at both corners

# The port budgets count from the tree's mean arrival only once the tree is marked built.
set ::clock_tree_built 1
source $::env(JET_TILE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair and legal places
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
