# Cone of a metal-only ECO for gatesyn: gatesyn tools/synth_spares.tcl CONE.v OUT.v
# Only the spare groups' gate kinds may be used, since nothing else can be wired up in metal.

lassign $argv cone out
set_thread_count 4

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]

set spare_gates {INVx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 AO22x1}
# Kinds that a group holds once may be barred, so that the logic takes the kinds that each
# group holds twice and stays within fewer groups
if {[info exists ::env(SPARE_BARRED)]} {
    set spare_gates [lmap kind $spare_gates { expr {$kind in $::env(SPARE_BARRED) ? [continue] : $kind} }]
}
set_dont_use {*}
unset_dont_use [lmap kind $spare_gates { string cat $kind _ASAP7_75t_L }]
set_port_buffer -none

read_rtl -top eco_cone $cone
synthesize -goal area -effort high
report_cell_usage
write_netlist $out
