# Final timing with the extracted parasitics read for each corner

# The final report reads the parasitics once for all corners, which leaves hold at the fast
# corner a few picoseconds off sign-off's.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::env(TILE_REPORT) $::env(REPORTS_DIR)/6_final_timing.rpt
source [file join [file dirname [info script]] stage_figures.tcl]
