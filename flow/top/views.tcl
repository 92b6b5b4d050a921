# Timing view of the top at one corner, and its abstract: HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_SDC_IN, HANDOFF_VIEWS, HANDOFF_CORNER, HANDOFF_KEEPOUT

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The model would count a driving cell into every arc. Constraints with a JET_VIEW switch
# leave the drivers out, and set_driving_cell does nothing here while they are read in any case.
set ::clock_tree_built 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC_IN)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The model counts source latency into every arc, so the chip sets its own.
set_clock_latency -source 0 [all_clocks]
set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name jet_builder_$corner $::env(HANDOFF_VIEWS)/lib/jet_builder_$corner.lib

# Abstract: the grid has no supply pins of its own, so the M9 straps become the VDD and VSS
# pins in this session alone, and the rest of the grid is written as obstruction. The
# keep-out's routing obstructions are taken out as well, so that the monitor's window is
# open below M8 in the abstract, as it is in the layout.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
        odb::dbObstruction_destroy $obstruction
    }
    set dbu [$block getDbUnitsPerMicron]
    set out [open $::env(HANDOFF_KEEPOUT) w]
    dict for {box layers} $keepout {
        puts $out "[lmap value $box { format %.3f [expr {double($value) / $dbu}] }] [lsort $layers]"
    }
    close $out
    set top_layer [[ord::get_db_tech] findLayer M9]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
                    odb::dbBox_create $bpin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        $bpin setPlacementStatus FIRM
    }
    write_abstract_lef $::env(HANDOFF_VIEWS)/lef/jet_builder.lef
}

# Clock pins and their slew at this corner
report_clock_latency -digits 1
report_check_types -max_slew -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
