# Top power grid: spine rails and straps, an M8 and M9 mesh over the die, and strap stacks
# over the register files

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid and the mesh
# The mesh pitch of 6.25 um keeps every strap of the former 12.5 um mesh, and puts three
# straps of each net under every 16 um bump pad.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 6.25 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default M6 to M7 and M8 to M9 cuts break the via spacing rules, so their pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: the mesh's M8 straps drop onto the tiles' M7 supply pins
define_pdn_grid -name tile -macro -cells jet_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M7 M8}

# Register files: each draws about 10 mA through M4 pins along its full height. Their own
# wide M5, M6 and M7 straps carry it straight up to the mesh's M8 straps over the macro,
# because the spine's M7 straps are farther apart than a bank is wide.
define_pdn_grid -name ram -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ram -layer M5 -width 0.312 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid ram -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid ram -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.6
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
add_pdn_connect -grid ram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid ram -layers {M7 M8}
