# Parasitics of one level's DEF as SPEF: extracted from the routing, or estimated from placement

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split [string trim $::env(PARASITICS_LEFS)]] {
    read_lef $lef
}

# Slow libraries, for the pins' capacitance only: the kit has one set of wire RC for every corner
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
foreach lib [split [string trim $::env(PARASITICS_LIBS)]] {
    read_liberty $lib
}

read_def $::env(PARASITICS_DEF)
source $platform/setRC.tcl
if {$::env(PARASITICS_METHOD) eq "extraction"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(PARASITICS_SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
}
puts "Parasitics of [llength [get_nets *]] nets ($::env(PARASITICS_METHOD)) written to $::env(PARASITICS_SPEF)"
