# Setup and hold of one view (flat, tile or top) in one mode at one corner, with the paths across the tile boundary

set view $::env(FLAT_VIEW)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# Libraries of the corner; the register files have a typical view alone
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Netlists: the top's own with each tile instance linked to the tile's netlist, or a level alone
if {$view eq "flat"} {
    read_verilog $::env(FLAT_TILE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design jet_builder
} elseif {$view eq "top"} {
    read_liberty $::env(FLAT_TILE_LIB)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design jet_builder
} else {
    read_verilog $::env(FLAT_TILE_NETLIST)
    link_design jet_tile
}
set tiles [get_cells -quiet -filter "ref_name == jet_tile" *]

# Parasitics, read once after the constraints: the ports' loads in the constraints would
# otherwise stand until a second read, and a second read of the instances' parasitics after
# the top's constraints doubles their wire capacitance.
proc read_parasitics {view tiles} {
    if {$view ne "tile"} {
        read_spef $::env(FLAT_TOP_SPEF)
    }
    if {$view eq "flat"} {
        foreach tile $tiles {
            read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
        }
    } elseif {$view eq "tile"} {
        read_spef $::env(FLAT_TILE_SPEF)
    }
}

# Constraints of the mode, with the routed trees propagated. Flat and top take the top's, the
# tile alone its own.
set ::env(JET_MODE) $mode
set ::clock_tree_built 1
if {$view eq "tile"} {
    read_sdc constraints/jet_tile.sdc
} else {
    read_sdc constraints/jet_builder.sdc
}
set_propagated_clock [all_clocks]
read_parasitics $view $tiles

# Worst slack of the paths that match, in ps, or "none"
proc worst {delay args} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path_end slack]
        if {$slack eq "INF" || $slack eq "-INF"} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "none" : [format %.1f $worst]}
}

# Tile boundary: the tile instances' pins at the top, the tile's own ports alone
set clock_ports {clk ring_clk}
if {$view eq "tile"} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $clock_ports} {
            lappend inputs $port
        }
    }
    set outputs [all_outputs]
    set into [list -from $inputs]
    set out_of [list -to $outputs]
} else {
    set inputs {}
    set outputs {}
    foreach tile $tiles {
        foreach pin [get_pins -of_objects $tile] {
            regsub {^.*/} [get_full_name $pin] {} port
            if {$port in $clock_ports} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
    }
    set into [expr {$view eq "top" ? [list -to $inputs] : [list -through $inputs]}]
    set out_of [list -through $outputs]
}

# Figures
# Drivers without parasitics count only where they have a load (adders leave outputs open, and
# the lanes' reserved bits reach nothing)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach name [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set own 1
    } else {
        set net [get_nets -quiet $name]
        set own 0
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > $own} {
        incr unannotated
    }
}
set setup [worst max]
set hold [worst min]
set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set into_setup [worst max {*}$into]
set into_hold [worst min {*}$into]
set out_setup [worst max {*}$out_of]
set out_hold [worst min {*}$out_of]

set period [format %.1f [get_property [get_clocks clk] period]]
set line "view=$view mode=$mode corner=$corner period=$period unannotated=$unannotated setup=$setup tns=$tns setup_failing=$setup_failing hold=$hold\
 hold_failing=$hold_failing into_setup=$into_setup into_hold=$into_hold out_setup=$out_setup out_hold=$out_hold"
puts "flat timing: $line"

# Port budgets' reference for each clock: the register that the constraints chose, and the mean
# arrival over the view's registers and over the top's own, with the wires read
foreach clock {clk ring_clk} {
    set all {}
    set own {}
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        lappend all $arrival
        if {![string match u_tile*/* [get_full_name $pin]]} {
            lappend own $arrival
        }
    }
    set chosen [lsearch -inline -glob [array names ::clock_arrival::chosen] $clock,*]
    set chosen_arrival [expr {$chosen eq "" ? "none" : [format %.1f [get_property $::clock_arrival::chosen($chosen) arrival_max_rise]]}]
    set mean_all [expr {[llength $all] ? [format %.1f [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]] : "none"}]
    set mean_own [expr {[llength $own] ? [format %.1f [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]] : "none"}]
    puts "reference $clock: [lindex [split $chosen ,] 1] at $chosen_arrival ps; mean $mean_all ps over [llength $all] registers, $mean_own ps over [llength $own] outside the tiles"
}

# Worst paths overall and across the boundary, for the record
foreach {label delay selection} [list all max {} all min {} into max $into into min $into out_of max $out_of \
                                     out_of min $out_of] {
    puts "\n# $label, [expr {$delay eq "max" ? "setup" : "hold"}]"
    report_checks -path_delay $delay -group_path_count 1 -fields {fanout cap slew} -digits 1 {*}$selection
}
