# Picture of a tile stage (openroad, QT_QPA_PLATFORM=offscreen): TILE_DEF, TILE_IMAGE

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(TILE_DEF)

# Supplies off, so that the cells and the pins show through the straps
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# Routed: signal wires and fill off as well, so that the cells show under the clock nets
if {[info exists ::env(TILE_ROUTED)] && $::env(TILE_ROUTED)} {
    lappend options -display_option {Nets/Signal false} -display_option [list "Instances/Physical/Fill cell" false]
}
save_image -resolution 0.1 {*}$options $::env(TILE_IMAGE)
