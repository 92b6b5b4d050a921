# Jet builder constraints, in ps and fF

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
# The register files come with a typical view alone, so they carry 10% either way. The pattern
# takes every kind that is loaded, because the 18-slot derivative has no fakeregfile_64x64.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Scan enable
if {$jet_mode eq "func"} {
    # Functional mode: scan_en is tied low by the chip, so only capture paths are timed.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$jet_mode eq "shift"} {
    # Shift mode: scan_en is held high by the tester, so only the chains are timed.
    set_case_analysis 1 [get_ports scan_en]
}

# Port groups
set lane_inputs [get_ports {lane_* pv_*}]
set jet_outputs [get_ports {jet_*}]
set ring_inputs [get_ports {ring_i_*}]
set ring_outputs [get_ports {ring_o_*}]
set clk_scan_names {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend clk_scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports [lsearch -all -inline $clk_scan_names scan_in*]]
set clk_scan_outputs [get_ports [lsearch -all -inline $clk_scan_names scan_out*]]
set ring_scan_inputs [get_ports {scan_in[16]}]
set ring_scan_outputs [get_ports {scan_out[16]}]
if {$jet_mode eq "flow"} {
    set clk_scan_inputs [get_ports [concat [lsearch -all -inline $clk_scan_names scan_in*] scan_en]]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Resets
# Both resets are asynchronous at the pin and enter two-flop synchronisers, so their paths
# are bounded to one core period and need no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock crossings
# Between the ring and the core only synchronised requests, acknowledges and resets pass,
# and data sets that the handshake holds still for many cycles, so every such path is
# bounded to one core period and needs no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Candidate lanes and vertex: 380 ps outside, from the adjacent deserialisers. Jet lane:
# 470 ps outside, to the link logic across the die. In shift mode these carry no data and
# take a tenth of the 10 ns period, as the other ports do.
set lane_budget 380
set jet_budget 470
if {$jet_mode eq "shift"} {
    set lane_budget [expr {0.1 * $clk_period}]
    set jet_budget [expr {0.1 * $clk_period}]
}
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max $lane_budget $lane_inputs
set_input_delay {*}$clk_outside -min 0 $lane_inputs
set_output_delay {*}$clk_outside -max $jet_budget $jet_outputs
set_output_delay {*}$clk_outside -min 0 $jet_outputs

# Scan chains on clk: half the shift period outside. Outside shift the chains carry no data,
# so their ports take a tenth of the period, which keeps the chain wires short without
# letting them rule the capture paths.
set scan_share [expr {$jet_mode eq "shift" ? 0.5 : 0.1}]
set scan_budget [expr {$scan_share * $clk_period}]
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# Register ring: 9 ns outside.
# JET_RING_HOLD (ps, 0 unless set) lets a ring input change that much before the mean
# arrival, for a layout whose flat view puts that mean earlier than the top's own view does:
# the tiles' ring registers join the mean there. In the 18-slot derivative's first pass the
# flat view launched the ring inputs 10.3 ps earlier at FF and missed hold by 0.4 ps, so the
# derivative sets 15. The ring inputs have 9 ns of setup room.
set ring_hold 0
if {[info exists ::env(JET_RING_HOLD)]} {
    set ring_hold $::env(JET_RING_HOLD)
}
# The flow may repair these inputs against a larger allowance (JET_RING_HOLD_FLOW, ps), because
# its estimates read them several ps better than sign-off's extraction does.
if {$jet_mode eq "flow" && [info exists ::env(JET_RING_HOLD_FLOW)]} {
    set ring_hold $::env(JET_RING_HOLD_FLOW)
}
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 9000 $ring_inputs
set_input_delay {*}$ring_outside -min [expr {-$ring_hold}] $ring_inputs
set_output_delay {*}$ring_outside -max 9000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set ring_scan_budget [expr {$scan_share * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs
