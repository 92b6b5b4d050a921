# Clustering tile constraints, in ps and fF

# JET_MODE selects func (scan_en low), shift (scan_en high, 10 ns clocks) or flow, which
# leaves scan_en free so that placement and repair see the capture and the shift paths at once.
set jet_mode func
if {[info exists ::env(JET_MODE)]} {
    set jet_mode $::env(JET_MODE)
}
if {$jet_mode ni {func shift flow}} {
    error "JET_MODE must be func, shift or flow, not $jet_mode"
}

# Clocks
# JET_PERIOD gives a speed grade's core period in ps: 943 at 1.06 GHz, 833 at 1.2 GHz.
set clk_period 943
if {[info exists ::env(JET_PERIOD)]} {
    set clk_period $::env(JET_PERIOD)
}
set core_period $clk_period
set ring_period 20000
if {$jet_mode eq "shift"} {
    set clk_period 10000
    set ring_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
if {$jet_mode eq "func"} {
    # Functional mode: scan_en is tied low at the top, so only capture paths are timed.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$jet_mode eq "shift"} {
    # Shift mode: scan_en is held high by the tester, so only the chains are timed.
    set_case_analysis 1 [get_ports scan_en]
}

# Port groups
set clk_inputs [get_ports {rst_n tile_id* list_* cfg_take {scan_in[0]} {scan_in[1]}}]
set clk_outputs [get_ports {jet_* {scan_out[0]} {scan_out[1]}}]
set ring_inputs [get_ports {ring_rst_n ring_i_* {scan_in[2]}}]
set ring_outputs [get_ports {ring_o_* {scan_out[2]}}]
if {$jet_mode eq "flow"} {
    set clk_inputs [concat $clk_inputs [get_ports scan_en]]
}

# Drivers and loads
# JET_VIEW=1 leaves the drivers out, because a timing view would count the
# driving cell into every arc and the top adds its own.
if {!([info exists ::env(JET_VIEW)] && $::env(JET_VIEW))} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Clock crossing
# The committed set (ring_clk) is loaded into the pending set (clk) only on cfg_take, which the top
# raises after synchronising a request that follows the commit, so the set has been stable for
# many cycles. The paths are bounded to one clk period and need no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# tile_id is tied at the top and never changes, so its paths into the ring node are bounded
# to one ring_clk period, input budget included, and need no hold check.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports tile_id*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports tile_id*] -to [get_clocks ring_clk]
if {$jet_mode eq "flow"} {
    # In the flow scan_en is timed on clk, and it also reaches the ring_clk scan flops.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# Port budgets: 55% of each period lies outside the tile
source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]
set clk_budget [expr {0.55 * $clk_period}]
set_input_delay {*}$clk_outside -max $clk_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $clk_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

set ring_outside [at_mean_arrival ring_clk]
set ring_budget [expr {0.55 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
