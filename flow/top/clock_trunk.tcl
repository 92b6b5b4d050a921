# Core clock trunk along the spine, with a tap for each tile column, ahead of the tree builder

source [file join [file dirname [info script]] outline.tcl]
namespace upvar ::outline spine_middle spine_middle tile_width tile_width channel channel \
    keepout_x keepout_x keepout_size keepout_size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the tree is routed, instead of the platform's mean
set_wire_rc -clock -layer M5

# Register files and tiles leave the clock nets here and join the register trees once they
# stand, so that the tree builder gives them no macro tree of their own
set macro_pins 0
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        fakeregfile_* { set pins {rclk wclk} }
        jet_tile { set pins {clk ring_clk} }
        default { continue }
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
            incr macro_pins
        }
    }
}
puts "Macro clock pins taken off the clock nets: $macro_pins"

# The trunk runs 15 um north of the spine's centre line, which clears the keep-out (12.5 um
# either side of it). A balanced fork feeds the four column taps: the root by the west pin
# drives the middle of the spine, which forks west and east to the channel centres, each of
# which drives the taps of the two columns beside it.
set trunk_y [expr {$spine_middle + 15.0}]
set boundaries {}
for {set column 0} {$column < 3} {incr column} {
    lappend boundaries [expr {[::outline::column_x $column] + $tile_width + $channel / 2}]
}
lassign $boundaries west_fork middle east_fork

# A fork buffer over the keep-out's x range takes tracks from the wires that turn round its
# corners, where the global route overflowed, so such a fork moves to 2 um east of it.
set keepout_east [expr {$keepout_x + $keepout_size + $::outline::gcell}]
foreach name {west_fork middle east_fork} {
    set x [set $name]
    if {$x + 4.0 > $keepout_x && $x < $keepout_east + 2.0} {
        set $name [expr {$keepout_east + 2.0}]
    }
}

proc place_buffer {name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
    set x_dbu [expr {round($x * $dbu / 54) * 54}]
    set y_dbu [expr {round($y * $dbu)}]
    set orient R0
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$y_dbu >= [$box yMin] && $y_dbu < [$box yMax] && $x_dbu >= [$box xMin] && $x_dbu < [$box xMax]} {
            set y_dbu [$box yMin]
            set orient [$candidate getOrient]
            break
        }
    }
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect_buffer {inst input_net name} {
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Sinks of the core clock before the trunk goes in
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

# Trunk cells and nets
set root [place_buffer clk_trunk_root 6.0 $trunk_y]
set root_net [connect_buffer $root $clock_net clk_trunk_root_net]
set repeater [place_buffer clk_trunk_repeater [expr {$west_fork + 2.0}] $trunk_y]
set repeater_net [connect_buffer $repeater $root_net clk_trunk_repeater_net]
set centre [place_buffer clk_trunk_middle $middle $trunk_y]
set centre_net [connect_buffer $centre $repeater_net clk_trunk_middle_net]
set west [place_buffer clk_trunk_west $west_fork $trunk_y]
set west_net [connect_buffer $west $centre_net clk_trunk_west_net]
set east [place_buffer clk_trunk_east $east_fork $trunk_y]
set east_net [connect_buffer $east $centre_net clk_trunk_east_net]
set tap_nets {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {[::outline::column_x $column] + $tile_width / 2}]
    set tap [place_buffer clk_tap_$column $x $trunk_y]
    lappend tap_nets [connect_buffer $tap [expr {$column < 2 ? $west_net : $east_net}] clk_tap_${column}_net]
    set_dont_touch [$tap getName]
}
foreach inst [list $root $repeater $centre $west $east] {
    set_dont_touch [$inst getName]
}

# The trunk buffers join the supplies here, because the flow runs global_connect again only
# at its final report, and sign-off's drop analysis of an earlier stage found them on no net.
global_connect

# Each sink moves to the tap of the column it lies in, by the place of its clock pin
set counts {0 0 0 0}
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set column 0
    foreach boundary $boundaries {
        if {$x >= $boundary * $dbu} {
            incr column
        }
    }
    $iterm disconnect
    $iterm connect [lindex $tap_nets $column]
    lset counts $column [expr {[lindex $counts $column] + 1}]
}
puts [format "Clock trunk at y %.2f um, forks at %.1f %.1f %.1f um, sinks per column tap: %s" \
    $trunk_y $west_fork $middle $east_fork $counts]

# The tree builder balances the registers behind the clock gates against the others only
# when it builds from a clock's source, so it does so, below the fixed trunk. Skew is bounded,
# because the port registers at both ends of the spine must sit within 30 ps of the mean
# arrival, and the builder would otherwise spend skew on data paths. Only the root nets get
# the wide clock rule, which took the global route's overflow round the keep-out from 67
# tracks to 25.
set ::env(CTS_ARGS) [list -repair_clock_nets -max_skew 40 -apply_ndr root_only]
