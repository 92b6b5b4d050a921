# Picture of a top stage (openroad, QT_QPA_PLATFORM=offscreen): TOP_DEF, TOP_IMAGE, TILE_LEF

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_64x64.lef
read_lef $platform/fakeregfile_128x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(TOP_DEF)

# Supplies, fill and the lower signal layers off, so that the tiles, banks, keep-out and
# cells show through the mesh and the wires
set hidden {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Layers/M2 Layers/M3 Layers/M4}
save_image -resolution 0.2 {*}[concat {*}[lmap control $hidden { list -display_option [list $control false] }]] \
    $::env(TOP_IMAGE)
