# Tile synthesis for gatesyn: gatesyn tools/synth_tile.tcl OUT_DIR [RTL files]

lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
if {![llength $rtl_files]} {
    set rtl_files [concat rtl/jet_pkg.sv [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/tile/*.sv]]]
}
file mkdir $out_dir
set_thread_count 4

# Libraries: SS, LVT first (flops and units), SLVT beside it
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# The clock gate wrapper instantiates the RVT gate, so its library is read for that cell alone.
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef [list $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

# Cells
# DFFHQx4 has no scan twin, and the scan flops go in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_R}
# Each scan output gets its own tie cell, which the chain stitching replaces.
set_tie_cells -per_port

# Registers keep their names and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top jet_tile $rtl_files
read_sdc -read_dir /opt/signoff constraints/jet_tile.sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/jet_tile.synth.v
