# Timing view of the tile at one corner, and its abstract: TILE_STAGE, TILE_SDC, TILE_VIEWS, TILE_CORNER

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TILE_STAGE).odb

# A routed tile is timed on its tree and its extracted parasitics, a placed one on ideal clocks
set spef $::env(RESULTS_DIR)/$::env(TILE_STAGE).spef
set routed [file exists $spef]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The model counts source latency into every arc, so the top sets its own.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(TILE_VIEWS)
write_timing_model -library_name jet_tile_$::env(TILE_CORNER) $::env(TILE_VIEWS)/jet_tile_$::env(TILE_CORNER).lib
if {$::env(TILE_CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/jet_tile.lef
}

# Clock pins and their slew at this corner
report_clock_latency -digits 1
report_check_types -max_slew -violators
