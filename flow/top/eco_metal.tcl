# Metal-only ECO: the spliced layout, checked, written and timed

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set corners {slow SS fast FF}
set modes {func shift}

set log [open $::env(ECO_LOG) w]
proc note {text} {
    global log
    puts $log $text
    flush $log
    puts "eco: $text"
}

# The port budgets are set against the mean clock arrival once the tree is built
proc read_mode {mode} {
    set ::env(JET_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(JET_TOP_SDC)
    set_propagated_clock [all_clocks]
}

proc worst_slack {corner delay} {
    set worst 1e9
    foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Wiring and rules: the router's own check of the whole layout. A violation that names no net of
# the change was in the base already (the supply straps beside the keep-out's obstruction).
set faults [check_wiring -verbose]
drt::check_drc -output_file $::env(ECO_DRC)
set handle [open $::env(ECO_CHANGED_NETS)]
set changed [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
set handle [open $::env(ECO_DRC)]
set violations 0
set own 0
foreach line [split [read $handle] "\n"] {
    if {![string match *srcs:* $line]} {
        continue
    }
    incr violations
    foreach source [lrange [split [string trim $line]] 1 end] {
        if {[string match net:* $source] && [string range $source 4 end] in $changed} {
            incr own
            break
        }
    }
}
close $handle
note "wiring faults $faults; rule violations $violations, $own of them on the change's [llength $changed] nets"
if {$faults > 0 || $own > 0} {
    error "the spliced layout has wiring faults or violations on the change's nets"
}

# Spares in use, by kind
set kinds {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_tie_low [$net getName]]
            && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            set used 1
        }
    }
    dict incr kinds "$kind $used"
}
foreach key [lsort [dict keys $kinds]] {
    lassign $key kind used
    if {$used} {
        note [format "spares used: %3d %s" [dict get $kinds $key] $kind]
    }
}

# Database, netlist and the DEF of the GDS merge, which is written without the obstructions
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(ECO_VERILOG)
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach {corner name} $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Ends that miss the hold margin go to a list; the next round pads them with spare buffers.
# Only the ends of the change are listed, since every other path is the base's.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set report [open $::env(ECO_TIMING) w]
set paths $::env(ECO_TIMING).paths
file delete $paths
set short {}
set misses 0
foreach mode $modes {
    read_mode $mode
    foreach {corner name} $corners {
        set setup [worst_slack $corner max]
        set hold [worst_slack $corner min]
        note [format "%-5s %s setup %8.2f ps, hold %8.2f ps" $mode $name $setup $hold]
        incr misses [expr {($setup < 0) + ($hold < 0)}]
        puts $report "== $mode $name"
        report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded >> $paths
        report_checks -corner $corner -path_delay min -group_path_count 3 >> $paths
        set ends [get_pins -quiet spare_*/D]
        foreach name $changed {
            set port [get_ports -quiet $name]
            if {$port ne "" && [get_property $port direction] eq "output"} {
                lappend ends $port
            }
        }
        foreach pin $ends {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [string match spare_*_tie_low [get_full_name $net]]} {
                continue
            }
            set early [lindex [find_timing_paths -corner $corner -path_delay min -to $pin] 0]
            set late [lindex [find_timing_paths -corner $corner -path_delay max -to $pin] 0]
            if {$early eq "" || $late eq ""} {
                continue
            }
            set slack [get_property $early slack]
            set name [get_full_name $pin]
            puts $report [format "end %s %s %s: setup %.2f ps, hold %.2f ps" $name $mode $corner \
                [get_property $late slack] $slack]
            if {[string match */D $name] && $slack < $hold_margin
                && (![dict exists $short $name] || [dict get $short $name] > $slack)} {
                dict set short $name $slack
            }
        }
    }
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    note [format "%-5s slew misses %d, capacitance misses %d" $mode $slew $cap]
    incr misses [expr {$slew + $cap}]
}
close $report
set handle [open $::env(ECO_HOLD) w]
dict for {pin slack} $short {
    puts $handle [format "%s %.2f" $pin $slack]
    note [format "hold under the margin of %s ps: %s %.2f ps" $hold_margin $pin $slack]
}
close $handle
note "$misses misses of the limits; [dict size $short] ends of the change under the hold margin"
close $log
